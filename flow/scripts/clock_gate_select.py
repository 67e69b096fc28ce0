"""Clock gate selection by enable width"""

import collections
import json
import sys

design_path, enabled_path, minimum, script_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

# Read the enabled registers
enabled = set()
with open(enabled_path) as listing:
    for line in listing:
        line = line.strip()
        if line:
            module, _, cell = line.partition("/")
            if not cell:
                sys.exit(f"clock_gate_select: cannot parse '{line}'")
            enabled.add((module, cell))
if not enabled:
    sys.exit("clock_gate_select: no enabled registers")

# Sum the width of each clock and enable pair
with open(design_path) as handle:
    modules = json.load(handle)["modules"]
groups = collections.defaultdict(list)
widths = collections.Counter()
for module, cell in enabled:
    data = modules[module]["cells"][cell]
    parameters = data["parameters"]
    key = (module, tuple(data["connections"]["CLK"]), tuple(data["connections"]["EN"]),
           parameters.get("CLK_POLARITY"), parameters.get("EN_POLARITY"))
    groups[key].append(cell)
    widths[key] += int(parameters["WIDTH"], 2)

# Write the selection of the wide groups
chosen = [key for key in groups if widths[key] >= minimum]
with open(script_path, "w") as script:
    # Selection patterns treat brackets as a character class, so each bracket of a name matches any character
    names = [f"{key[0]}/{cell}".replace("[", "?").replace("]", "?") for key in sorted(chosen) for cell in sorted(groups[key])]
    script.write("select -set gated " + (" ".join(names) if names else "%n *") + "\n")
for key in sorted(groups, key=lambda key: (-widths[key], key[0])):
    print(f"{widths[key]:5d} {'gated' if key in chosen else 'kept '} {key[0]}")
gated = sum(widths[key] for key in chosen)
print(f"{len(chosen)} of {len(groups)} enables gated, {gated} of {sum(widths.values())} flip-flops, width at least {minimum}")
