# The 64-tile derivative with the kit's extra DRC rules, which a release run of over 10,000
# cells leaves out. make drc-extra RELEASE=3.4 runs its drc check alone on
# the derivative's GDS. The core is 1.7 times release 2.0's, whose longest deck took
# 5,915 s, so every time-out is stretched twelve times.
include = ["signoff/okenite64.toml"]
patience = 12

[decks]
extra_rules = true
