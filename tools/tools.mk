# okenite-cg: command lines of the synthesis, layout, simulation and equivalence tools
#
# The Makefile names only the variables and the target below, so that another tool can
# take a step by changing this file alone.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# synthesis: gatesyn tools/synth.tcl NETLIST REPORT_DIR SDC RTL_FILES...
# Verilog defines reach it as NAME=VALUE words in the environment variable SYNTH_DEFINES
# (SYNTH_DEFINES=OKENITE_CACHE_SETS=16 for the 64-tile build).
SYNTHESIZE = gatesyn tools/synth.tcl
# an ECO patch onto the spare cell types: gatesyn tools/synth_patch.tcl NETLIST TOP SOURCE
SYNTHESIZE_PATCH = gatesyn tools/synth_patch.tcl

# layout stages: each script reads the previous stage's DEF
LAYOUT = laypnr -exit -no_splash -threads 8

# one-corner timing sessions of the library ECO, four side by side
TIMING_SESSION = laypnr -exit -no_splash -threads 2

# OpenROAD itself, where laypnr does not serve: it draws no picture, and its extraction
# read setup at the slow corner 87 ps (functional mode) and 160 ps (shift mode) short of
# sign-off's on release 1.0's layout, where OpenROAD's extraction equals sign-off's. The
# floorplan check reads the placed DEF there too.
OPEN_LAYOUT = openroad -exit -no_splash -threads 4

# simulation and equivalence
SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config

# equivalence check: $(call EQUIVALENCE_CHECK,FOLDER,NETLIST,RTL_FILES,equal|different)
# Proves the netlist against the RTL in FOLDER, with the job tools/equiv.yaml. It passes
# only on the verdict named, so no answer, a refused input or a crash fails either way.
EQUIV_LIBRARY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EQUIV_STDCELLS = $(EQUIV_LIBRARY)/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_PADS = $(EQUIV_LIBRARY)/sg13g2_io_slow_1p08V_3p0V_125C.lib
EQUIV_SRAM = $(EQUIV_LIBRARY)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_BANK_SRAM = $(EQUIV_LIBRARY)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_REFERENCE = gatesyn ref --top okenite_chip --lib $(EQUIV_STDCELLS) --lib $(EQUIV_PADS) --lib $(EQUIV_SRAM) \
	--lib $(EQUIV_BANK_SRAM)
EQUIV_EXIT_equal = 0
EQUIV_EXIT_different = 1

# eqcheck refuses a path through a link and inputs beside its job, so it runs in the
# real folder with every input in in/ below it. The pad cells lose their pad_cell mark
# and are read as the buffers that their functions describe. As boxes they would hide
# scan_en, which is held at its port, from the core behind its pad.
define EQUIVALENCE_CHECK
rm -rf $(1) && mkdir -p $(1)/in
cp $(2) $(1)/in/netlist.v
$(EQUIV_REFERENCE) --findings $(1)/findings.txt -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 \
	|| { tail -20 $(1)/reference.log; exit 1; }
cp $(EQUIV_STDCELLS) $(1)/in/stdcells.lib
cp $(EQUIV_SRAM) $(1)/in/sram.lib
cp $(EQUIV_BANK_SRAM) $(1)/in/bank_sram.lib
grep -v 'pad_cell : true;' $(EQUIV_PADS) > $(1)/in/pads.lib
cp tools/equiv.yaml $(1)/job.yaml
@cd "$$(readlink -f $(1))" || exit 1; \
	$(EQUIVALENCE) job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h "Verdict" eqcheck.out | sed 's/^.*Verdict/Verdict/'; \
	if [ "$$status" != "$(EQUIV_EXIT_$(4))" ]; then \
		tail -20 eqcheck.out; \
		echo "eqcheck ended with exit $$status, $(4) netlists end with $(EQUIV_EXIT_$(4))"; \
		exit 1; \
	fi
endef

# four-state simulation of the own checks' benches, on 8 threads and with the kit's cell
# models run without their specify blocks
FOUR_STATE_SIM = poppy sim -nospecify --threads 8

# The versions, as each tool prints them.
.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version

# Every machine tool that the checks call. None can be installed by CI, so it stops
# at once with the missing name.
MACHINE_TOOLS = gatesyn laypnr poppy eqcheck openroad signoff verilator
.PHONY: tool-check
tool-check:
	@for tool in $(MACHINE_TOOLS); do \
		command -v $$tool >/dev/null 2>&1 || { echo "$$tool is not on PATH"; exit 1; }; \
	done
