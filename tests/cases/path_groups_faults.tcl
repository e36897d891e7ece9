# Fault case: a group that names a register the netlist does not hold, and one that no path joins.

group "tag lookup, old register name" {D} -from [named_registers core_clk {^u_core\.u_glyph_cache\.lookup_hit}] -to $lookup_hits
group "SRAM read into the pixel domain" {D} -from $srams -to [get_clocks pix_clk]
