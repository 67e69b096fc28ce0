# Register array mapping

# Map register arrays to flip-flops
# Synthesis widens an array that is read several entries at once and names its flip-flops after the wide
# word, so that row_data[1] of the netlist held entry 2 of the RTL. Mapped here, before flattening, every
# entry keeps the name that it has in the RTL.
memory_collect
memory_map
