# Register array mapping

# Map register arrays to flip-flops
# Synthesis widens an array that is read several entries at once and names its flip-flops after the wide
# word, so that row_data[1] of the netlist held entry 2 of the RTL. Mapped here, before flattening, every
# entry keeps the name that it has in the RTL.
memory_collect
memory_map

# One register set for each SRAM
# Each wrapper registers every macro input beside its macro, for the macro's 1.03 ns input hold and so that
# the read path starts at the pin. Flattened, the input registers of two banks that are fed the same signals
# are equal, and synthesis merged them: some banks then shared address, enable and data registers over long
# nets. Marked to keep, each wrapper's registers stay its own.
set sram_registers [tee -q -s result.string select -list dfe_sram_*/t:\$dff dfe_sram_*/t:\$adff]
setattr -set keep 1 dfe_sram_*/t:\$dff dfe_sram_*/t:\$adff
puts "synth_names: [llength [split [string trim $sram_registers] "\n"]] SRAM wrapper register cells marked to keep"
