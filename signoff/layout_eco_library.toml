# Release 1.1 is a timing ECO on release 1.0's final layout.
[frozen]
start = "build/flow/final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]

[files]
synth = "build/flow/synth/okenite.v"
