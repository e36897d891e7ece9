include = ["signoff/okenite135.toml"]

# The whole sign-off run of make signoff. The kit's extra DRC rules run on one core for over
# an hour and double the run's memory, so they are checked on the same GDS in a sign-off run
# of their own (signoff/drc_extra135.toml, make drc-extra), as a release run leaves them out.
[decks]
extra_rules = false
