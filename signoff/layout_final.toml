# Release 1.0's final layout is the start of release 1.1's ECO and has no start of its own,
# so it carries no frozen table.

[files]
synth = "build/flow/synth/okenite.v"
