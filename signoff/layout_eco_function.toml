# Release 1.2 is a functional ECO on release 1.1's layout: the starved-line fix of the
# pixel side, and spare-cell groups. Its netlist is proved against the new RTL's synthesis.
[files]
synth = "build/flow/synth_function/okenite.v"

[frozen]
start = "build/flow/eco_library.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
