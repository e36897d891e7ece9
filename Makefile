# okenite-cg chip

include tools/tools.mk

BUILD := build
FLOW := $(BUILD)/flow
NETLIST := $(FLOW)/synth/okenite.v
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
LAYOUT_SETUP := flow/setup.tcl

.PHONY: all synth floorplan place ci-flow check-floorplan picture early clean-flow FORCE
all: place

# Content stamps: each stage reruns only when the text of one of its inputs changes,
# not when a file is merely touched.
.SECONDEXPANSION:
$(FLOW)/%.stamp: $$(STAGE_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
STAGE_INPUTS_synth = tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(RTL_FILES)
$(NETLIST): $(FLOW)/synth.stamp
	@mkdir -p $(FLOW)/synth
	$(SYNTHESIZE) $@ $(FLOW)/synth constraints/func.sdc $(RTL_FILES) > $(FLOW)/synth/synth.log 2>&1 \
		|| { tail -20 $(FLOW)/synth/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(FLOW)/synth/synth.log
synth: $(NETLIST)

# layout stages
STAGE_INPUTS_floorplan = flow/floorplan.tcl flow/pads.tcl $(LAYOUT_SETUP) $(CONSTRAINTS) $(NETLIST)
STAGE_INPUTS_scan_swap = flow/scan_swap.tcl $(LAYOUT_SETUP) $(CONSTRAINTS) $(FLOW)/floorplan.def
STAGE_INPUTS_grid = flow/grid.tcl $(LAYOUT_SETUP) $(CONSTRAINTS) $(FLOW)/scan_swap.def
STAGE_INPUTS_place_global = flow/place_global.tcl $(LAYOUT_SETUP) $(CONSTRAINTS) $(FLOW)/grid.def
STAGE_INPUTS_scan_stitch = flow/scan_stitch.tcl flow/scan_trace.tcl $(LAYOUT_SETUP) $(CONSTRAINTS) $(FLOW)/place_global.def
STAGE_INPUTS_placed = flow/place_detail.tcl $(LAYOUT_SETUP) $(CONSTRAINTS) $(FLOW)/scan_stitch.def

$(FLOW)/floorplan.def: $(FLOW)/floorplan.stamp
	$(LAYOUT) flow/floorplan.tcl > $(FLOW)/floorplan.log 2>&1 || { tail -20 $(FLOW)/floorplan.log; exit 1; }
$(FLOW)/scan_swap.def: $(FLOW)/scan_swap.stamp
	$(LAYOUT) flow/scan_swap.tcl > $(FLOW)/scan_swap.log 2>&1 || { tail -20 $(FLOW)/scan_swap.log; exit 1; }
$(FLOW)/grid.def: $(FLOW)/grid.stamp
	$(LAYOUT) flow/grid.tcl > $(FLOW)/grid.log 2>&1 || { tail -20 $(FLOW)/grid.log; exit 1; }
$(FLOW)/place_global.def: $(FLOW)/place_global.stamp
	$(LAYOUT) flow/place_global.tcl > $(FLOW)/place_global.log 2>&1 || { tail -20 $(FLOW)/place_global.log; exit 1; }
	@grep -E "^slack" $(FLOW)/place_global.log
$(FLOW)/scan_stitch.def: $(FLOW)/scan_stitch.stamp
	$(LAYOUT) flow/scan_stitch.tcl > $(FLOW)/scan_stitch.log 2>&1 || { tail -20 $(FLOW)/scan_stitch.log; exit 1; }
$(FLOW)/placed.def: $(FLOW)/placed.stamp
	$(LAYOUT) flow/place_detail.tcl > $(FLOW)/placed.log 2>&1 || { tail -20 $(FLOW)/placed.log; exit 1; }
	@grep -E "^slack" $(FLOW)/placed.log

floorplan: $(FLOW)/floorplan.def
place: $(FLOW)/placed.def

# Floorplan and scan targets, on the placed design or the DEF named by CHECK_DEF.
CHECK_DEF ?= $(FLOW)/placed.def
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) openroad -exit -no_splash flow/check_floorplan.tcl > $(FLOW)/check_floorplan.log 2>&1 \
		|| { grep -E "^(MISS|Error)" $(FLOW)/check_floorplan.log; exit 1; }
	@grep -E "^(utilization|floorplan)" $(FLOW)/check_floorplan.log

# CI: synthesis through global placement, scan stitching and legalization. The stages
# stop on a constraint that names nothing, an unconstrained endpoint or a supply that the
# grid does not reach. The check then holds the legal placement to the floorplan and scan
# targets, illegal macros among them; global placement alone still lets cells into halos.
ci-flow: $(FLOW)/placed.def
	$(MAKE) check-floorplan CHECK_DEF=$(FLOW)/placed.def

# picture of the placed design
picture: doc/placed.png
doc/placed.png: $(FLOW)/placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FLOW)/picture.log 2>&1 \
		|| { tail -20 $(FLOW)/picture.log; exit 1; }

# constraints and taps of the placed design at every mode and corner
early: $(FLOW)/placed.def
	signoff run signoff/okenite.toml --early $(FLOW)/placed.def

# Bench, model and sign-off targets follow here.

clean-flow:
	rm -rf $(FLOW)/synth
	rm -f $(FLOW)/*.def $(FLOW)/*.odb $(FLOW)/*.stamp $(FLOW)/*.log $(FLOW)/scan_chains.txt

FORCE:
