# Release 1.2 is a functional ECO on release 1.1's layout: the starved-line fix of the
# pixel side, and spare-cell groups. Its netlist is proved against the new RTL's synthesis.
[files]
synth = "build/flow/synth_function/okenite.v"

# against release 1.1's final layout; the removed gates are those of changes.json
[frozen]
start = "build/flow/eco_library.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the starved-line fix changes the pixel side's logic: 28 gates of the old logic are removed, and the owed_first registers and the spare flops are new clock pins"
except = [
    "spare_*",
    "u_core.u_output_stage.u_pixel.owed_first*",
    "_040250_", "_040253_", "_040255_", "_040256_", "_040257_", "_041427_", "_041428_",
    "_047577_", "_070612_", "_070613_", "_070614_", "_070615_", "_070616_", "_070617_",
    "_070618_", "_070619_", "_070620_", "_070621_", "_070622_", "_071136_", "_071137_",
    "_071138_", "_072992_", "_072994_", "_072995_", "_073046_", "_073059_", "_073060_",
]
