# Release 1.3 is a metal-only ECO on release 1.2's layout: the line reader's stand-in first
# group and the blitter's second handover, built from spare cells. Its netlist is proved
# against the new RTL's synthesis.
[files]
synth = "build/flow/synth_metal/okenite.v"

# Against release 1.2's final layout. The patch is routed on the signal layers, Metal1 to
# Metal5 with their vias, so the layers kept are those of the supply grid above them.
[frozen]
start = "build/flow/eco_function.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the patch changes the line reader's and the blitter's logic on spare cells: their inputs leave the tie nets, released loads move to their outputs, and the three spare flops that it uses become clock sinks on leaf nets with room"
except = ["spare_16_flop0", "spare_85_flop0", "spare_94_flop0"]
