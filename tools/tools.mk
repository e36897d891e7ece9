# okenite-cg: command lines of the synthesis, layout, simulation and equivalence tools
#
# The Makefile names only the variables and the target below, so that another tool can
# take a step by changing this file alone.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# synthesis: gatesyn tools/synth.tcl NETLIST REPORT_DIR SDC RTL_FILES...
SYNTHESIZE = gatesyn tools/synth.tcl

# layout stages: each script reads the previous stage's DEF
LAYOUT = laypnr -exit -no_splash -threads 8

# simulation and equivalence
SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config

# The versions, as each tool prints them.
.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version
