# Layout picture
import glob
import os
import re
import tempfile

import pya

# Read the placed DEF with the kit's LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ['FLOW_HOME'] + '/platforms/ihp-sg13g2/lef/sg13g2_tech.lef',
                    os.environ['FLOW_HOME'] + '/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef'] + \
    sorted(glob.glob(os.environ['PDK_ROOT'] + '/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*P_512x*c2*.lef'))
config.read_lef_with_def = False
placed = pya.Layout()
placed.read(os.environ['PICTURE_DEF'], options)
top = placed.top_cell()

# Copy cell boxes, macro boxes and the two grid layers into a flat layout
picture = pya.Layout()
picture.dbu = placed.dbu
picture_top = picture.create_cell('placed')
layers = {name: picture.layer(pya.LayerInfo(number, 0, name))
          for number, name in ((1, 'cells'), (2, 'macros'), (3, 'Metal4'), (4, 'TopMetal1'))}
sizes = {}
for lef in config.lef_files:
    with open(lef) as file:
        for line in file:
            words = line.split()
            if words[:1] == ['MACRO']:
                name = words[1]
            elif words[:1] == ['SIZE']:
                sizes[name] = pya.Box(0, 0, round(float(words[1]) / placed.dbu), round(float(words[3]) / placed.dbu))
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        target = 'macros' if name.startswith('RM_IHPSG13') else 'cells'
        picture_top.shapes(layers[target]).insert(sizes[name].transformed(instance.trans))
for name in ('Metal4', 'TopMetal1'):
    source = placed.find_layer(pya.LayerInfo(name))
    picture_top.shapes(layers[name]).insert(pya.Region(top.begin_shapes_rec(source)))
flat_file = os.path.join(tempfile.mkdtemp(), 'placed.oas')
picture.write(flat_file)

# Find the die
with open(os.environ['PICTURE_DEF']) as file:
    for line in file:
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        if line.startswith('DIEAREA'):
            die = [float(value) / units for value in re.findall(r'-?\d+', line)]
            break

# Draw the picture, 800 pixels wide
view = pya.LayoutView()
view.load_layout(flat_file, True)
view.max_hier()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.clear_layers()
styles = (('cells', '#9aa3ad', False), ('macros', '#dbe5f1', False), ('Metal4', '#4f7fc4', False), ('TopMetal1', '#d9822b', True))
for number, (name, color, transparent) in enumerate(styles, start=1):
    node = pya.LayerPropertiesNode()
    node.source = f'{number}/0@1'
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    node.transparent = transparent
    view.insert_layer(view.end_layers(), node)
margin = 15.0
box = pya.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin)
width = 800
height = int(round(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(os.environ['PICTURE_PNG'], width, height)
print('picture: wrote', os.environ['PICTURE_PNG'], width, 'by', height)
