# The 135 MHz grade with the kit's extra DRC rules, which a release run of
# over 10,000 cells leaves out. make drc-extra runs its drc check alone on the grade's
# GDS, with every time-out stretched six times.
include = ["signoff/okenite135.toml"]
patience = 6

[decks]
extra_rules = true
