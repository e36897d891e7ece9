# okenite-cg chip

include tools/tools.mk

BUILD := build
FLOW := $(BUILD)/flow
FLOW135 := $(BUILD)/flow135
FLOW64 := $(BUILD)/flow64
NETLIST := $(FLOW)/synth/okenite.v
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# Releases 1.0 and 1.1 were built from the RTL that release/1.1/rtl.f lists: today's files
# but for those changed since, whose released text is kept in release/1.1/. Every stage up
# to release 1.1's layout, and the CI checks of that flow, read this list.
RELEASED_RTL_FILES := $(shell cat release/1.1/rtl.f)
# Release 1.2 was synthesized from release/1.2/rtl.f, which its functional ECO reads, and
# release 1.3's metal-only ECO from release/1.3/rtl.f.
RELEASE_1_2_RTL_FILES := $(shell cat release/1.2/rtl.f)
RELEASE_1_3_RTL_FILES := $(shell cat release/1.3/rtl.f)
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
LAYOUT_SETUP := flow/setup.tcl

.PHONY: all synth floorplan place check-floorplan picture clean-flow FORCE
all: layout

# Releases 1.0 to 1.3 take the stages below in $(FLOW) and the ECOs after them. They stay
# for their scripts and fault cases, outside `make signoff` and CI, and give the released
# layouts exactly only at commit c921f6b, since the constraints have changed since.

# Content stamps: each stage reruns only when the text of one of its inputs changes,
# not when a file is merely touched.
.SECONDEXPANSION:
$(FLOW)/%.stamp: $$(STAGE_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
STAGE_INPUTS_synth = tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(RELEASED_RTL_FILES)
$(NETLIST): $(FLOW)/synth.stamp
	@mkdir -p $(FLOW)/synth
	$(SYNTHESIZE) $@ $(FLOW)/synth constraints/func.sdc $(RELEASED_RTL_FILES) > $(FLOW)/synth/synth.log 2>&1 \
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

# ---------------------------------------------------------------------------------------
# Clock tree, routing, GDS and sign-off

.PHONY: cts route eco eco-fault final signoff

PYTHON_EXE ?= python3

STAGE_INPUTS_cts = flow/clock_tree.tcl flow/timing.tcl tools/layout_options.tcl $(LAYOUT_SETUP) $(CONSTRAINTS) $(FLOW)/placed.def
STAGE_INPUTS_routed = flow/route.tcl flow/timing.tcl tools/repair_options.tcl $(LAYOUT_SETUP) $(CONSTRAINTS) $(FLOW)/cts.def
STAGE_INPUTS_eco = flow/eco.tcl flow/timing.tcl tools/repair_options.tcl $(LAYOUT_SETUP) $(CONSTRAINTS) $(FLOW)/routed.def
STAGE_INPUTS_final = flow/finish.tcl $(LAYOUT_SETUP) $(FLOW)/eco.def
STAGE_INPUTS_gds = flow/gds.py $(FLOW)/final.def

$(FLOW)/cts.def: $(FLOW)/cts.stamp
	$(LAYOUT) flow/clock_tree.tcl > $(FLOW)/cts.log 2>&1 || { tail -20 $(FLOW)/cts.log; exit 1; }
	@grep -E "^(slack (slow|shift_slow) +setup|slack (fast|shift_fast) +hold|clock slow +(vid_clk_out|pix_clk +insertion))" $(FLOW)/cts.log
$(FLOW)/routed.def: $(FLOW)/routed.stamp
	$(LAYOUT) flow/route.tcl > $(FLOW)/routed.log 2>&1 || { tail -20 $(FLOW)/routed.log; exit 1; }
	@grep -E "^(slack (slow|shift_slow) +setup|slack (fast|shift_fast) +hold)|GRT-9010|Number of violations|ANT-0002" $(FLOW)/routed.log | tail -30
$(FLOW)/eco.def: $(FLOW)/eco.stamp
	$(LAYOUT) flow/eco.tcl > $(FLOW)/eco.log 2>&1 || { tail -20 $(FLOW)/eco.log; exit 1; }
	@grep -E "^eco " $(FLOW)/eco.log
	@grep -E "DRT-0199|ANT-0002" $(FLOW)/eco.log | tail -2
$(FLOW)/final.def $(FLOW)/final.v &: $(FLOW)/final.stamp
	$(LAYOUT) flow/finish.tcl > $(FLOW)/final.log 2>&1 || { tail -20 $(FLOW)/final.log; exit 1; }

# The kit's seal ring, drawn to the die's size from the DEF.
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
SEAL_RING_SCRIPT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py
$(FLOW)/sealring.gds: $(FLOW)/final.def
	@size=$$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000; exit }' $<); \
	set -- $$size; \
	$(KLAYOUT_KIT) -r $(SEAL_RING_SCRIPT) -rd width=$$1 -rd height=$$2 -rd output=$@ > $(FLOW)/sealring.log 2>&1 \
		|| { tail -20 $(FLOW)/sealring.log; exit 1; }
$(FLOW)/final.gds: $(FLOW)/gds.stamp $(FLOW)/sealring.gds
	$(PYTHON_EXE) flow/gds.py $(FLOW)/final.def $@ --seal $(FLOW)/sealring.gds > $(FLOW)/gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW)/gds.log; exit 1; }
	@grep -E "^density" $(FLOW)/gds.log

cts: $(FLOW)/cts.def
route: $(FLOW)/routed.def
eco: $(FLOW)/eco.def
final: $(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final.gds

# The repair stage on the routed design with the edit of tests/cases/eco_fault.tcl, into
# $(FLOW)/eco_fault.*. The edit must make setup miss at the slow corner and hold at the
# fast one, and after the repair every scene must meet both.
ECO_FAULT_EDIT ?= tests/cases/eco_fault.tcl
eco-fault: $(FLOW)/routed.def
	ECO_EDIT=$(ECO_FAULT_EDIT) ECO_STAGE=eco_fault $(LAYOUT) flow/eco.tcl > $(FLOW)/eco_fault.log 2>&1 \
		|| { tail -20 $(FLOW)/eco_fault.log; exit 1; }
	@grep -E "^(fault:|eco )" $(FLOW)/eco_fault.log
	@awk '/^eco (setup|hold) WNS / { \
			summaries++; \
			if ($$8 < 0) { print "still missed after the repair: " $$2 " " $$4 " " $$8 " ns"; failed = 1 } } \
		/^eco setup WNS slow:/ && $$5 >= 0 { print "setup at the slow corner met before the repair"; failed = 1 } \
		/^eco hold WNS fast:/ && $$5 >= 0 { print "hold at the fast corner met before the repair"; failed = 1 } \
		END { if (summaries != 8) { print "no summary of the repair in $(FLOW)/eco_fault.log"; exit 2 } exit failed }' \
		$(FLOW)/eco_fault.log
	@echo "planted setup and hold misses found and repaired"

# ---------------------------------------------------------------------------------------
# Release 1.1: the library ECO on release 1.0's final layout

# Release 1.0 ends at the final stage, timed with the platform's cell Liberty (revision
# 0.1.3). Release 1.1 adds a timing ECO for the kit's own revision 0.1.4.
#
# RELEASE picks a shipped level for every target that takes one: release 2.5, the 135 MHz
# speed grade in $(FLOW135), by default, or with RELEASE=3.4 the 64-tile derivative in
# $(FLOW64). Releases 1.0 to 3.0 rebuild exactly at commit c921f6b, releases 2.1 and 3.1
# at commit bd7ea06, releases 2.2 and 3.2 at commit 9889b81, release 2.3 at commit
# 8708aca, and releases 2.4 and 3.3 at commit 76d30a8.
RELEASE ?= 2.5
LAYOUT_STAGE_1.0 = final
LAYOUT_STAGE_1.1 = eco_library
LAYOUT_STAGE_1.2 = eco_function
LAYOUT_STAGE_1.3 = eco_metal
LAYOUT_STAGE := $(LAYOUT_STAGE_$(RELEASE))
ifeq ($(RELEASE),2.5)
FINAL := $(FLOW135)/final
SIGNOFF_CONFIG := signoff/okenite135.toml
SIGNOFF_LEVEL := okenite135
SIGNOFF_LAYOUT :=
RELEASE_FUNC_SDC := constraints/func135.sdc
else ifeq ($(RELEASE),3.4)
FINAL := $(FLOW64)/final
SIGNOFF_CONFIG := signoff/okenite64.toml
SIGNOFF_LEVEL := okenite64
SIGNOFF_LAYOUT :=
RELEASE_FUNC_SDC := constraints/func.sdc
else
$(error release $(RELEASE) rebuilds at commit c921f6b (1.0 to 3.0), bd7ea06 (2.1 and 3.1), 9889b81 (2.2 and 3.2), 8708aca (2.3) or 76d30a8 (2.4 and 3.3); this tree builds releases 2.5 and 3.4)
endif

# The platform with the kit's cell Liberty in place of its own, for the stages and
# checks that time with revision 0.1.4. Pads, SRAM, LEF and wire values stay the
# platform's.
KIT_CELLS := $(abspath $(BUILD))/cells_kit
KIT_CELL_LIBRARY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
CELLS_HOME_platform = $(FLOW_HOME)
CELLS_HOME_kit = $(KIT_CELLS)
CELL_REVISIONS := platform kit
$(KIT_CELLS)/platforms/ihp-sg13g2/lib: Makefile
	rm -rf $(KIT_CELLS) && mkdir -p $@
	for entry in $(FLOW_HOME)/platforms/ihp-sg13g2/*; do \
		test "$${entry##*/}" = lib || ln -s $$entry $(KIT_CELLS)/platforms/ihp-sg13g2/; \
	done
	ln -s $(FLOW_HOME)/platforms/ihp-sg13g2/lib/* $@/
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
		test -f $(KIT_CELL_LIBRARY)/sg13g2_stdcell_$$corner.lib || { echo "no kit Liberty for $$corner"; exit 1; }; \
		ln -sfn $(KIT_CELL_LIBRARY)/sg13g2_stdcell_$$corner.lib $@/; \
	done
kit-cells: $(KIT_CELLS)/platforms/ihp-sg13g2/lib

# Parasitics as sign-off extracts them: nominal RC from the layout tool of the open flow,
# whose extraction sign-off uses, and the nominal capacitance times 1.12 at the slow corner
# and 0.88 at the fast one. $(call EXTRACT,DEF,PREFIX) writes PREFIX_{typ,slow,fast}.spef.
define EXTRACT
EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2)_typ.spef $(OPEN_LAYOUT) flow/extract.tcl > $(2)_extract.log 2>&1 \
	|| { tail -20 $(2)_extract.log; exit 1; }
sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(2)_typ.spef > $(2)_slow.spef
sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(2)_typ.spef > $(2)_fast.spef
grep -q '^\*C_UNIT 1.12 PF$$' $(2)_slow.spef && grep -q '^\*C_UNIT 0.88 PF$$' $(2)_fast.spef \
	|| { echo "$(2)_typ.spef has no capacitance unit of 1 PF to scale"; exit 1; }
endef

# Every mode and corner under both cell revisions, one session each, as sign-off times
# them. $(call ECO_TIMING,DEF,SPEF_PREFIX,FOLDER) leaves CELLS_MODE_CORNER.log in FOLDER.
define ECO_TIMING
mkdir -p $(3)
for cells in $(CELL_REVISIONS); do for mode in func shift; do for corner in slow typ fast; do \
	echo $$cells $$mode $$corner; done; done; done | \
	xargs -P 4 -L 1 sh -c 'home=$(CELLS_HOME_platform); test $$0 = kit && home=$(CELLS_HOME_kit); \
		TIMING_CELLS=$$0 TIMING_MODE=$$1 TIMING_CORNER=$$2 TIMING_DEF=$(1) TIMING_SPEF=$(2)_$$2.spef \
		FLOW_HOME=$$home $(ECO_TIMING_ENV) $(TIMING_SESSION) flow/eco_timing.tcl > $(3)/$$0_$$1_$$2.log 2>&1 \
		|| { tail -5 $(3)/$$0_$$1_$$2.log; exit 255; }'
endef

ECO_LIBRARY := $(FLOW)/eco_library
STAGE_INPUTS_eco_library = flow/eco_library.tcl flow/extract.tcl flow/eco_timing.tcl flow/eco_library_table.py \
	flow/timing.tcl tools/eco_library_options.tcl $(LAYOUT_SETUP) $(CONSTRAINTS) $(FLOW)/final.def
STAGE_INPUTS_eco_library_gds = flow/gds.py $(FLOW)/eco_library.def

# The ECO on the final layout, with the figures before and after it in $(ECO_LIBRARY)/figures.rst.
# The stage fails where a figure after it misses its limit.
$(FLOW)/eco_library.def $(FLOW)/eco_library.v &: $(FLOW)/eco_library.stamp $(KIT_CELLS)/platforms/ihp-sg13g2/lib
	rm -rf $(ECO_LIBRARY) && mkdir -p $(ECO_LIBRARY)
	$(call EXTRACT,$(FLOW)/final.def,$(ECO_LIBRARY)/start)
	$(call ECO_TIMING,$(FLOW)/final.def,$(ECO_LIBRARY)/start,$(ECO_LIBRARY)/before)
	FLOW_HOME=$(KIT_CELLS) $(LAYOUT) flow/eco_library.tcl > $(FLOW)/eco_library.log 2>&1 \
		|| { rm -f $(FLOW)/eco_library.def; tail -20 $(FLOW)/eco_library.log; exit 1; }
	$(call EXTRACT,$(FLOW)/eco_library.def,$(ECO_LIBRARY)/after)
	$(call ECO_TIMING,$(FLOW)/eco_library.def,$(ECO_LIBRARY)/after,$(ECO_LIBRARY)/after)
	$(PYTHON_EXE) flow/eco_library_table.py figures --before $(ECO_LIBRARY)/before --after $(ECO_LIBRARY)/after \
		--log $(FLOW)/eco_library.log --out $(ECO_LIBRARY)/figures.rst \
		|| { rm -f $(FLOW)/eco_library.def; exit 1; }
$(FLOW)/eco_library.gds: $(FLOW)/eco_library_gds.stamp $(FLOW)/sealring.gds
	$(PYTHON_EXE) flow/gds.py $(FLOW)/eco_library.def $@ --seal $(FLOW)/sealring.gds > $(FLOW)/eco_library_gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW)/eco_library_gds.log; exit 1; }
	@grep -E "^density" $(FLOW)/eco_library_gds.log

.PHONY: eco-library layout kit-cells eco-correlation eco-library-fault eco-tree-slew-fault
eco-library: $(FLOW)/eco_library.def $(FLOW)/eco_library.v $(FLOW)/eco_library.gds

# the release's final layout, netlist and GDS
layout: $(FINAL).def $(FINAL).v $(FINAL).gds

# The ECO stage's figures against those of the sign-off runs of its layout, under both
# revisions: hold within 5 ps, setup within 20 ps, at every mode and corner. Each setup
# figure is the worse of the registers' and the output ports', as sign-off gives it.
# Releases 2.5 and 3.4 take the post-route stage.
ECO_DIR_1.1 = $(ECO_LIBRARY)
ECO_DIR_1.2 = $(ECO_FUNCTION)
ECO_DIR_1.3 = $(ECO_METAL)
ECO_DIR_2.5 = $(FLOW135)/eco
ECO_DIR_3.4 = $(FLOW64)/eco
eco-correlation:
	@test -n "$(ECO_DIR_$(RELEASE))" || { echo "release $(RELEASE) has no ECO stage"; exit 1; }
	$(PYTHON_EXE) flow/eco_library_table.py --stage $(or $(LAYOUT_STAGE),eco) correlation --after $(ECO_DIR_$(RELEASE))/after \
		$(foreach cells,$(CELL_REVISIONS),--signoff $(cells)=$(BUILD)/signoff/$(SIGNOFF_LEVEL)-$(cells)/report.json) \
		--out $(ECO_DIR_$(RELEASE))/correlation.rst

# Fault cases of the two tables. The released layout's own figures, given as the figures
# after the ECO, must miss hold under the kit's revision, and as the ECO stage's figures
# they must miss the correlation with sign-off's runs of the ECO layout.
eco-library-fault:
	@$(PYTHON_EXE) flow/eco_library_table.py figures --before $(ECO_LIBRARY)/before --after $(ECO_LIBRARY)/before \
		--log $(FLOW)/eco_library.log --out $(ECO_LIBRARY)/figures_fault.rst > $(ECO_LIBRARY)/figures_fault.log; \
	test $$? -eq 1 && grep -q "^eco_library_table: MISS kit func fast: hold -" $(ECO_LIBRARY)/figures_fault.log \
		|| { tail -5 $(ECO_LIBRARY)/figures_fault.log; echo "the figures table passed the released layout"; exit 1; }
	@$(PYTHON_EXE) flow/eco_library_table.py correlation --after $(ECO_LIBRARY)/before \
		$(foreach cells,$(CELL_REVISIONS),--signoff $(cells)=$(BUILD)/signoff/okenite-$(cells)/report.json) \
		--out $(ECO_LIBRARY)/correlation_fault.rst > $(ECO_LIBRARY)/correlation_fault.log; \
	test $$? -eq 1 && grep -q "^eco_library_table: MISS kit func fast hold" $(ECO_LIBRARY)/correlation_fault.log \
		|| { tail -5 $(ECO_LIBRARY)/correlation_fault.log; echo "the correlation table passed figures of another layout"; exit 1; }
	@grep -h "^eco_library_table: MISS" $(ECO_LIBRARY)/figures_fault.log $(ECO_LIBRARY)/correlation_fault.log
	@echo "both tables failed on the released layout's figures"

# Fault case of the tree pin slew in the post-route stage's table. The grade's routed
# layout, ahead of the stage's split of clock nets, given as the layout after the stage,
# must miss the clock-path limit at the slow corner in both modes under both revisions.
eco-tree-slew-fault: $(FLOW135)/eco.def
	@$(PYTHON_EXE) flow/eco_library_table.py --stage eco figures --before $(GRADE_ECO)/before --after $(GRADE_ECO)/before \
		--log $(FLOW135)/eco.log --out $(GRADE_ECO)/figures_fault.rst > $(GRADE_ECO)/figures_fault.log; \
	test $$? -eq 1 || { tail -5 $(GRADE_ECO)/figures_fault.log; echo "the figures table passed the routed layout"; exit 1; }
	@for case in "kit func" "kit shift" "platform func" "platform shift"; do \
		grep -q "^eco_library_table: MISS $$case slow: clock tree slew" $(GRADE_ECO)/figures_fault.log \
			|| { echo "no tree slew miss for $$case slow"; exit 1; }; \
	done
	@grep -h "^eco_library_table: MISS .*clock tree slew" $(GRADE_ECO)/figures_fault.log
	@echo "the figures table failed on the routed layout's tree pin slew"

# ---------------------------------------------------------------------------------------
# Release 1.2: the functional ECO on release 1.1's layout

# Release 1.2's RTL, synthesized with the kit's cell Liberty (revision 0.1.4), which the
# specification names for new logic. Sign-off proves the ECO's netlist against it.
FUNCTION_NETLIST := $(FLOW)/synth_function/okenite.v
STAGE_INPUTS_synth_function = tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(RELEASE_1_2_RTL_FILES)
$(FUNCTION_NETLIST): $(FLOW)/synth_function.stamp $(KIT_CELLS)/platforms/ihp-sg13g2/lib
	@mkdir -p $(@D)
	FLOW_HOME=$(KIT_CELLS) $(SYNTHESIZE) $@ $(@D) constraints/func.sdc $(RELEASE_1_2_RTL_FILES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log
synth-function: $(FUNCTION_NETLIST)

# The patch: endpoints whose logic differs between release 1.1's netlist and the new
# synthesis, with the new logic down to the nets that the layout already has.
ECO_FUNCTION := $(FLOW)/eco_function
KIT_LIBERTY_SLOW = $(KIT_CELLS)/platforms/ihp-sg13g2/lib
PATCH_ARGS = --layout $(FLOW)/eco_library.v --synth $(FUNCTION_NETLIST) \
	--liberty $(KIT_LIBERTY_SLOW)/sg13g2_stdcell_slow_1p08V_125C.lib \
	--liberty $(KIT_LIBERTY_SLOW)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	--liberty $(KIT_LIBERTY_SLOW)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(foreach size,1 2,--scan-twin sg13g2_dfrbp_$(size):sg13g2_sdfrbp_$(size) --scan-twin sg13g2_dfrbpq_$(size):sg13g2_sdfrbpq_$(size)) \
	--ignore-pin SCD --ignore-pin SCE --hold u_pad_scan_en/p2c=0

STAGE_INPUTS_eco_function = flow/eco_function.tcl flow/eco_function_repair.tcl flow/eco_steps.tcl flow/eco_function_patch.py \
	flow/eco_unchanged.py flow/extract.tcl \
	flow/eco_timing.tcl flow/eco_library_table.py flow/timing.tcl tools/eco_library_options.tcl $(LAYOUT_SETUP) \
	$(CONSTRAINTS) $(FLOW)/eco_library.def $(FLOW)/eco_library.v $(FLOW)/scan_stitch.def $(FUNCTION_NETLIST)
STAGE_INPUTS_eco_function_gds = flow/gds.py $(FLOW)/eco_function.def

# The ECO on release 1.1's layout, timed from the parasitics and figures of release 1.1's
# stage, with the figures before and after it in $(ECO_FUNCTION)/figures.rst and the
# comparison of the unchanged netlist in $(ECO_FUNCTION)/unchanged.rst. The stage fails
# where a figure after it misses its limit or the netlist changed beyond its record.
$(FLOW)/eco_function.def $(FLOW)/eco_function.v &: $(FLOW)/eco_function.stamp $(KIT_CELLS)/platforms/ihp-sg13g2/lib
	@for file in after_slow.spef after_fast.spef; do \
		test -f $(ECO_LIBRARY)/$$file || { echo "no $(ECO_LIBRARY)/$$file: make eco-library again"; exit 1; }; \
	done
	rm -rf $(ECO_FUNCTION) && mkdir -p $(ECO_FUNCTION)
	cp $(ECO_LIBRARY)/after_slow.spef $(ECO_FUNCTION)/start_slow.spef
	cp $(ECO_LIBRARY)/after_fast.spef $(ECO_FUNCTION)/start_fast.spef
	$(PYTHON_EXE) flow/eco_function_patch.py $(PATCH_ARGS) --out $(ECO_FUNCTION)/patch.tcl > $(ECO_FUNCTION)/patch.log 2>&1 \
		|| { tail -5 $(ECO_FUNCTION)/patch.log; exit 1; }
	@cut -c 1-160 $(ECO_FUNCTION)/patch.log
	FLOW_HOME=$(KIT_CELLS) $(LAYOUT) flow/eco_function.tcl > $(FLOW)/eco_function_patch.log 2>&1 \
		|| { tail -20 $(FLOW)/eco_function_patch.log; exit 1; }
	@grep -E "^eco_function(_patch changes| spares)" $(FLOW)/eco_function_patch.log
	$(call EXTRACT,$(FLOW)/eco_function_patch.def,$(ECO_FUNCTION)/patched)
	FLOW_HOME=$(KIT_CELLS) $(LAYOUT) flow/eco_function_repair.tcl > $(FLOW)/eco_function.log 2>&1 \
		|| { rm -f $(FLOW)/eco_function.def; tail -20 $(FLOW)/eco_function.log; exit 1; }
	@grep -E "^eco_function (changes|repair)" $(FLOW)/eco_function.log
	$(call EXTRACT,$(FLOW)/eco_function.def,$(ECO_FUNCTION)/after)
	$(call ECO_TIMING,$(FLOW)/eco_function.def,$(ECO_FUNCTION)/after,$(ECO_FUNCTION)/after)
	$(PYTHON_EXE) flow/eco_library_table.py --stage eco_function figures --before $(ECO_LIBRARY)/after \
		--after $(ECO_FUNCTION)/after --log $(FLOW)/eco_function.log --out $(ECO_FUNCTION)/figures.rst \
		|| { rm -f $(FLOW)/eco_function.def; exit 1; }
	$(PYTHON_EXE) flow/eco_unchanged.py --released $(FLOW)/eco_library.v --eco $(FLOW)/eco_function.v \
		--changes $(ECO_FUNCTION)/changes.json --out $(ECO_FUNCTION)/unchanged.rst \
		|| { rm -f $(FLOW)/eco_function.def; exit 1; }
$(FLOW)/eco_function.gds: $(FLOW)/eco_function_gds.stamp $(FLOW)/sealring.gds
	$(PYTHON_EXE) flow/gds.py $(FLOW)/eco_function.def $@ --seal $(FLOW)/sealring.gds > $(FLOW)/eco_function_gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW)/eco_function_gds.log; exit 1; }
	@grep -E "^density" $(FLOW)/eco_function_gds.log

.PHONY: synth-function eco-function eco-unchanged-fault
eco-function: $(FLOW)/eco_function.def $(FLOW)/eco_function.v $(FLOW)/eco_function.gds

# Fault cases of the comparison: a pin moved to another net, a master swapped and, where
# the ECO adds cells, a new cell on an untouched released net, each planted in memory. Each
# must fail with one miss naming it. RELEASE picks the ECO: 1.2 against release 1.1's
# netlist, 1.3 against release 1.2's.
UNCHANGED_1.2 = $(FLOW)/eco_library.v $(FLOW)/eco_function.v $(ECO_FUNCTION)
UNCHANGED_1.3 = $(FLOW)/eco_function.v $(FLOW)/eco_metal.v $(ECO_METAL)
UNCHANGED_KINDS_1.2 = pin master tap
UNCHANGED_KINDS_1.3 = pin master
eco-unchanged-fault:
	@test -n "$(UNCHANGED_$(RELEASE))" || { echo "release $(RELEASE) has no ECO netlist to compare"; exit 1; }
	@set -- $(UNCHANGED_$(RELEASE)); released=$$1; eco=$$2; folder=$$3; \
	for kind in $(UNCHANGED_KINDS_$(RELEASE)); do \
		log=$$folder/unchanged_fault_$$kind.log; \
		$(PYTHON_EXE) flow/eco_unchanged.py --released $$released --eco $$eco \
			--changes $$folder/changes.json --out $$folder/unchanged_fault_$$kind.rst --plant $$kind > $$log; \
		status=$$?; \
		name=$$(sed -n 's/^eco_unchanged: planted: \(new cell \)\{0,1\}\([^ ]*\) .*/\2/p' $$log); \
		test $$status -eq 1 && test -n "$$name" && test $$(grep -c "^eco_unchanged: MISS" $$log) -eq 1 \
			&& grep "^eco_unchanged: MISS" $$log | grep -qF " $$name " \
			|| { tail -5 $$log; echo "no single miss naming the planted $$kind change"; exit 1; }; \
		grep -h "^eco_unchanged: \(planted\|MISS\)" $$log; \
	done
	@echo "planted changes found: $(UNCHANGED_KINDS_$(RELEASE))"

# ---------------------------------------------------------------------------------------
# Release 1.3: the metal-only ECO on release 1.2's spare cells

# Today's RTL with the kit's cell Liberty, which sign-off proves the ECO's netlist against
METAL_NETLIST := $(FLOW)/synth_metal/okenite.v
STAGE_INPUTS_synth_metal = tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(RELEASE_1_3_RTL_FILES)
$(METAL_NETLIST): $(FLOW)/synth_metal.stamp $(KIT_CELLS)/platforms/ihp-sg13g2/lib
	@mkdir -p $(@D)
	FLOW_HOME=$(KIT_CELLS) $(SYNTHESIZE) $@ $(@D) constraints/func.sdc $(RELEASE_1_3_RTL_FILES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log
synth-metal: $(METAL_NETLIST)

# The patch: the changed logic on release 1.2's nets, synthesized onto the spare groups'
# cell types alone.
METAL_PATCH := $(FLOW)/eco_metal_patch.v
STAGE_INPUTS_eco_metal_patch = flow/eco_metal_patch.sv tools/synth_patch.tcl tools/tools.mk
$(METAL_PATCH): $(FLOW)/eco_metal_patch.stamp $(KIT_CELLS)/platforms/ihp-sg13g2/lib
	FLOW_HOME=$(KIT_CELLS) $(SYNTHESIZE_PATCH) $@ eco_metal_patch flow/eco_metal_patch.sv > $(FLOW)/eco_metal_patch.log 2>&1 \
		|| { tail -20 $(FLOW)/eco_metal_patch.log; exit 1; }
	@grep -E "sg13g2_|cells$$" $(FLOW)/eco_metal_patch.log

ECO_METAL := $(FLOW)/eco_metal
STAGE_INPUTS_eco_metal = flow/eco_metal.tcl flow/eco_metal_check.tcl flow/eco_steps.tcl flow/extract.tcl \
	flow/eco_timing.tcl flow/eco_library_table.py flow/eco_unchanged.py flow/timing.tcl $(LAYOUT_SETUP) \
	$(CONSTRAINTS) $(FLOW)/eco_function.def $(FLOW)/eco_function.v $(METAL_PATCH) $(METAL_NETLIST)
STAGE_INPUTS_eco_metal_gds = flow/gds.py $(FLOW)/eco_metal.def

# The ECO on release 1.2's layout: the patch onto free spares, routed again on the signal
# layers, then extracted and timed as sign-off times it, with the figures before and after
# it in $(ECO_METAL)/figures.rst, the spares used in $(ECO_METAL)/spares.rst and the
# comparison of the unchanged netlist in $(ECO_METAL)/unchanged.rst.
$(FLOW)/eco_metal.def $(FLOW)/eco_metal.v &: $(FLOW)/eco_metal.stamp $(KIT_CELLS)/platforms/ihp-sg13g2/lib
	@for file in after_slow.spef after_fast.spef scan_chains.txt; do \
		test -f $(ECO_FUNCTION)/$$file || { echo "no $(ECO_FUNCTION)/$$file: make eco-function again"; exit 1; }; \
	done
	rm -rf $(ECO_METAL) && mkdir -p $(ECO_METAL)
	cp $(METAL_PATCH) $(ECO_METAL)/patch.v
	FLOW_HOME=$(KIT_CELLS) $(LAYOUT) flow/eco_metal.tcl > $(FLOW)/eco_metal.log 2>&1 \
		|| { rm -f $(FLOW)/eco_metal.def; tail -20 $(FLOW)/eco_metal.log; exit 1; }
	@grep -E "^(eco_metal (changes|spares:)|clock:|scan:)" $(FLOW)/eco_metal.log
	$(call EXTRACT,$(FLOW)/eco_metal.def,$(ECO_METAL)/after)
	FLOW_HOME=$(KIT_CELLS) $(LAYOUT) flow/eco_metal_check.tcl > $(ECO_METAL)/check.log 2>&1 \
		|| { rm -f $(FLOW)/eco_metal.def; tail -20 $(ECO_METAL)/check.log; exit 1; }
	@grep -E "^eco_metal check" $(ECO_METAL)/check.log
	$(call ECO_TIMING,$(FLOW)/eco_metal.def,$(ECO_METAL)/after,$(ECO_METAL)/after)
	$(PYTHON_EXE) flow/eco_library_table.py --stage eco_metal figures --before $(ECO_FUNCTION)/after \
		--after $(ECO_METAL)/after --log $(FLOW)/eco_metal.log --out $(ECO_METAL)/figures.rst \
		|| { rm -f $(FLOW)/eco_metal.def; exit 1; }
	$(PYTHON_EXE) flow/eco_unchanged.py --released $(FLOW)/eco_function.v --eco $(FLOW)/eco_metal.v \
		--changes $(ECO_METAL)/changes.json --out $(ECO_METAL)/unchanged.rst \
		|| { rm -f $(FLOW)/eco_metal.def; exit 1; }
$(FLOW)/eco_metal.gds: $(FLOW)/eco_metal_gds.stamp $(FLOW)/sealring.gds
	$(PYTHON_EXE) flow/gds.py $(FLOW)/eco_metal.def $@ --seal $(FLOW)/sealring.gds > $(FLOW)/eco_metal_gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW)/eco_metal_gds.log; exit 1; }
	@grep -E "^density" $(FLOW)/eco_metal_gds.log

.PHONY: synth-metal eco-metal drc-extra
eco-metal: $(FLOW)/eco_metal.def $(FLOW)/eco_metal.v $(FLOW)/eco_metal.gds

# The kit's extra DRC rules, which the whole run of make signoff and a release run leave out,
# on the release's GDS in a run of its own (over an hour), with the time-outs stretched: the 135 MHz grade
# through signoff/drc_extra135.toml and the derivative through signoff/drc_extra64.toml.
# It reads the GDS as it stands and rebuilds nothing.
DRC_EXTRA_CONFIG = $(if $(filter 3.4,$(RELEASE)),signoff/drc_extra64.toml,signoff/drc_extra135.toml)
drc-extra:
	signoff run $(DRC_EXTRA_CONFIG) --only drc -D cells=$(CELLS) $(SIGNOFF_LAYOUT) --out $(BUILD)/signoff-drc-extra-$(RELEASE)

# ---------------------------------------------------------------------------------------
# Release 2.5: the 135 MHz speed grade

# A full rebuild of rtl/ (8 cache sets) at 7.407 ns in $(FLOW135), timed with the kit's cell
# Liberty (revision 0.1.4) from synthesis on. It runs release 1.0's stages with the
# grade's constraints, with spare groups and reset trees as stages of their own between
# the scan chains and detailed placement.
FLOW135 := $(BUILD)/flow135
GRADE_SDC := constraints/func135.sdc
GRADE_CONSTRAINTS := $(GRADE_SDC) $(CONSTRAINTS)
GRADE_NETLIST := $(FLOW135)/synth/okenite.v
GRADE_SETTINGS := flow/grade135.tcl
GRADE_LAYOUT = FLOW_HOME=$(KIT_CELLS) FLOW_BUILD_DIR=$(FLOW135) FLOW_GRADE=$(GRADE_SETTINGS) $(LAYOUT)

$(FLOW135)/%.stamp: $$(GRADE_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(GRADE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

GRADE_INPUTS_synth = tools/synth.tcl tools/tools.mk $(GRADE_CONSTRAINTS) $(RTL_FILES)
$(GRADE_NETLIST): $(FLOW135)/synth.stamp | $(KIT_CELLS)/platforms/ihp-sg13g2/lib
	@mkdir -p $(FLOW135)/synth
	FLOW_HOME=$(KIT_CELLS) $(SYNTHESIZE) $@ $(FLOW135)/synth $(GRADE_SDC) $(RTL_FILES) > $(FLOW135)/synth/synth.log 2>&1 \
		|| { tail -20 $(FLOW135)/synth/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(FLOW135)/synth/synth.log

# $(call GRADE_STAGE,STAGE,SCRIPT,MORE_INPUTS,SUMMARY) runs SCRIPT into STAGE.def and prints
# the log lines that match SUMMARY. MORE_INPUTS holds the DEF that it reads.
GRADE_STAGES :=
define GRADE_STAGE
GRADE_STAGES += $(1)
GRADE_INPUTS_$(1) = $(2) $(3) $(LAYOUT_SETUP) $(GRADE_SETTINGS) flow/timing.tcl tools/layout_options.tcl tools/repair_options.tcl \
	$(GRADE_CONSTRAINTS)
$(FLOW135)/$(1).def: $(FLOW135)/$(1).stamp | $(KIT_CELLS)/platforms/ihp-sg13g2/lib
	$$(GRADE_LAYOUT) $(2) > $(FLOW135)/$(1).log 2>&1 || { tail -20 $(FLOW135)/$(1).log; exit 1; }
	@grep -E "$(4)" $(FLOW135)/$(1).log | tail -30 || true
endef
GRADE_SLACKS := ^(slack (slow|shift_slow) +setup|slack (fast|shift_fast) +hold)|^slack
$(eval $(call GRADE_STAGE,floorplan,flow/floorplan.tcl,flow/pads.tcl $(GRADE_NETLIST),^floorplan))
$(eval $(call GRADE_STAGE,scan_swap,flow/scan_swap.tcl,$(FLOW135)/floorplan.def,^scan))
$(eval $(call GRADE_STAGE,grid,flow/grid.tcl,$(FLOW135)/scan_swap.def,^grid))
$(eval $(call GRADE_STAGE,place_global,flow/place_global.tcl,flow/scan_trace.tcl $(FLOW135)/grid.def,^slack))
$(eval $(call GRADE_STAGE,scan_stitch,flow/scan_stitch.tcl,flow/scan_trace.tcl $(FLOW135)/place_global.def,^scan chain))
$(eval $(call GRADE_STAGE,spares,flow/spares.tcl,$(FLOW135)/scan_stitch.def,^spares))
$(eval $(call GRADE_STAGE,reset_tree,flow/reset_tree.tcl,$(FLOW135)/spares.def,^reset))
$(eval $(call GRADE_STAGE,placed,flow/place_detail.tcl,$(FLOW135)/reset_tree.def,^slack))
$(eval $(call GRADE_STAGE,cts,flow/clock_tree.tcl,$(FLOW135)/placed.def,$(GRADE_SLACKS)|^clock slow))
$(eval $(call GRADE_STAGE,routed,flow/route.tcl,$(FLOW135)/cts.def,$(GRADE_SLACKS)|GRT-9010|Number of violations|ANT-0002))

# The post-route ECO on sign-off's parasitics, extracted and scaled here, with every mode
# and corner timed before and after it under both cell revisions. The figures are in
# $(GRADE_ECO)/figures.rst, and the stage fails where one after it misses its limit.
GRADE_ECO := $(FLOW135)/eco
GRADE_INPUTS_eco = flow/eco.tcl flow/eco_steps.tcl flow/extract.tcl flow/eco_timing.tcl flow/eco_library_table.py \
	$(LAYOUT_SETUP) $(GRADE_SETTINGS) flow/timing.tcl tools/repair_options.tcl $(GRADE_CONSTRAINTS) $(FLOW135)/routed.def
$(FLOW135)/eco.def: ECO_TIMING_ENV = FLOW_GRADE=$(GRADE_SETTINGS)
$(FLOW135)/eco.def: $(FLOW135)/eco.stamp | $(KIT_CELLS)/platforms/ihp-sg13g2/lib
	rm -rf $(GRADE_ECO) && mkdir -p $(GRADE_ECO)
	$(call EXTRACT,$(FLOW135)/routed.def,$(GRADE_ECO)/start)
	$(call ECO_TIMING,$(FLOW135)/routed.def,$(GRADE_ECO)/start,$(GRADE_ECO)/before)
	$(GRADE_LAYOUT) flow/eco.tcl > $(FLOW135)/eco.log 2>&1 || { rm -f $@; tail -20 $(FLOW135)/eco.log; exit 1; }
	@grep -E "^eco changes|DRT-0199|ANT-0002" $(FLOW135)/eco.log | tail -3
	$(call EXTRACT,$(FLOW135)/eco.def,$(GRADE_ECO)/after)
	$(call ECO_TIMING,$(FLOW135)/eco.def,$(GRADE_ECO)/after,$(GRADE_ECO)/after)
	$(PYTHON_EXE) flow/eco_library_table.py --stage eco figures --before $(GRADE_ECO)/before --after $(GRADE_ECO)/after \
		--log $(FLOW135)/eco.log --out $(GRADE_ECO)/figures.rst || { rm -f $@; exit 1; }

GRADE_INPUTS_final = flow/finish.tcl flow/check_ties.tcl $(LAYOUT_SETUP) $(GRADE_SETTINGS) $(FLOW135)/eco.def
$(FLOW135)/final.def $(FLOW135)/final.v &: $(FLOW135)/final.stamp | $(KIT_CELLS)/platforms/ihp-sg13g2/lib
	$(GRADE_LAYOUT) flow/finish.tcl > $(FLOW135)/final.log 2>&1 || { tail -20 $(FLOW135)/final.log; exit 1; }
	$(call CHECK_TIES,$(FLOW135)/final.def,$(FLOW135)/check_ties.log,$(GRADE_SETTINGS)) || { rm -f $(FLOW135)/final.def; exit 1; }

GRADE_INPUTS_gds = flow/gds.py $(FLOW135)/final.def
$(FLOW135)/sealring.gds: $(FLOW135)/final.def
	@size=$$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000; exit }' $<); \
	set -- $$size; \
	$(KLAYOUT_KIT) -r $(SEAL_RING_SCRIPT) -rd width=$$1 -rd height=$$2 -rd output=$@ > $(FLOW135)/sealring.log 2>&1 \
		|| { tail -20 $(FLOW135)/sealring.log; exit 1; }
$(FLOW135)/final.gds: $(FLOW135)/gds.stamp $(FLOW135)/sealring.gds
	$(PYTHON_EXE) flow/gds.py $(FLOW135)/final.def $@ --seal $(FLOW135)/sealring.gds > $(FLOW135)/gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW135)/gds.log; exit 1; }
	@grep -E "^density" $(FLOW135)/gds.log

.PHONY: grade-synth grade-place grade-cts grade-route grade
grade-synth: $(GRADE_NETLIST)
grade-place: $(FLOW135)/placed.def
grade-cts: $(FLOW135)/cts.def
grade-route: $(FLOW135)/routed.def
grade: $(FLOW135)/final.def $(FLOW135)/final.v $(FLOW135)/final.gds

# hand-off views in build/views, and the derivative's in build/views64: GDS, abstract LEF,
# netlist, Liberty and sign-off's SPEF at each corner, both modes' constraints, the pad
# order table, and drop and electromigration on both marked lines. Each view is then read
# back, and a manifest lists every file. The SPEF views are sign-off's own extraction, the
# parasitics that it timed, and each mode's SDC has common.sdc written into it and its
# clocks propagated, as sign-off times it.
VIEWS = $(BUILD)/views$(if $(filter 3.4,$(RELEASE)),64)
VIEWS_SETTINGS = $(if $(filter 3.4,$(RELEASE)),$(DERIVATIVE_SETTINGS),$(GRADE_SETTINGS))
PAD_ORDER = doc/pad_order$(if $(filter 3.4,$(RELEASE)),64).rst
# The hand-off is timed with the kit's own cell Liberty, revision 0.1.4, which a chip that
# takes this block signs off with. CELLS=platform gives revision 0.1.3 instead.
CELLS ?= kit
SIGNOFF_DIR = $(BUILD)/signoff/$(SIGNOFF_LEVEL)-$(CELLS)
VIEW_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
PAD_TABLE = python3 flow/pad_table.py --def $(FINAL).def --pads flow/pads.tcl $(if $(filter 3.4,$(RELEASE)),--release 3.4)
.PHONY: views views-readback pad-table
views: $(FINAL).def $(FINAL).v $(FINAL).gds flow/views.tcl flow/pad_table.py flow/flatten_sdc.py
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs
	@for pair in $(VIEW_CORNERS); do \
		corner=$${pair%%:*}; spef=$(SIGNOFF_DIR)/parasitics/$${pair#*:}.spef; \
		test -f $$spef || { echo "no sign-off parasitics in $$spef"; exit 1; }; \
		cp $$spef $(VIEWS)/okenite_chip_$$corner.spef; \
		VIEW_CORNER=$$corner VIEW_SPEF=$$spef VIEW_DEF=$(FINAL).def VIEW_DIR=$(VIEWS) FLOW_HOME=$(CELLS_HOME_$(CELLS)) \
			$(if $(VIEWS_SETTINGS),FLOW_GRADE=$(VIEWS_SETTINGS)) $(LAYOUT) flow/views.tcl \
			> $(VIEWS)/logs/views_$$corner.log 2>&1 || { tail -20 $(VIEWS)/logs/views_$$corner.log; exit 1; }; \
	done
	@for pair in func:$(RELEASE_FUNC_SDC) shift:constraints/shift.sdc; do \
		mode=$${pair%%:*}; \
		$(PYTHON_EXE) flow/flatten_sdc.py $${pair#*:} > $(VIEWS)/okenite_chip_$$mode.sdc || exit 1; \
		printf '\n# built clock trees\nset_propagated_clock [all_clocks]\n' >> $(VIEWS)/okenite_chip_$$mode.sdc; \
	done
	cp $(FINAL).gds $(VIEWS)/okenite_chip.gds
	cp $(FINAL).v $(VIEWS)/okenite_chip.v
	cp $(CHECKS_DIR)/em/busy_line.txt $(VIEWS)/ir_em_busy_line.txt
	cp $(CHECKS_DIR)/em/cold_line.txt $(VIEWS)/ir_em_cold_line.txt
	$(PAD_TABLE) $(VIEWS)/pad_order.rst
	@cmp -s $(VIEWS)/pad_order.rst $(PAD_ORDER) \
		|| { diff $(PAD_ORDER) $(VIEWS)/pad_order.rst | head -20; echo "$(PAD_ORDER) is not the layout's: make pad-table RELEASE=$(RELEASE)"; exit 1; }
	$(MAKE) --no-print-directory views-readback
	@commit=$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty); \
	cd $(VIEWS) && { echo "file,bytes,sha256,commit"; \
		for file in *; do \
			test -f $$file && test $$file != MANIFEST.csv || continue; \
			echo "$$file,$$(stat -c %s $$file),$$(sha256sum $$file | cut -d ' ' -f 1),$$commit"; \
		done; } > MANIFEST.csv
	@cat $(VIEWS)/MANIFEST.csv

# Each view once in sta, openroad and KLayout, against sign-off's figures and the final DEF
views-readback:
	SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_VAR_CELLS=$(CELLS) SIGNOFF_VAR_LAYOUT=$(LAYOUT_STAGE) \
		$(PYTHON_EXE) flow/views_readback.py --views $(VIEWS) --def $(FINAL).def --gds $(FINAL).gds \
		--signoff $(SIGNOFF_DIR)/report.json --cold $(COLD_SIGNOFF)/report.json

# the committed pad order table, from the final layout
pad-table: $(FINAL).def
	$(PAD_TABLE) $(PAD_ORDER)

# Sign-off's power window is the workload's busy line, whose power is the higher. The core
# supplies carry more current on the cold-cache line, so power and drop are measured there
# too, in a folder of their own, for the own drop and electromigration script.
COLD_SIGNOFF = $(BUILD)/signoff-cold-$(SIGNOFF_LEVEL)-$(CELLS)
.PHONY: power-cold
power-cold:
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D window=cold_line -D cells=$(CELLS) $(SIGNOFF_LAYOUT) \
		--out $(COLD_SIGNOFF)

# Every stage from a clean build folder to the release's GDS, then under each cell
# revision the whole sign-off, the cold line's power, the project's own scripts, the link
# resets' assertion edge and the path group report, then the spare reach, and last the
# hand-off views. Each revision writes
# build/signoff-CELLS.log, which is printed when both have ended. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv. Each part runs even when one before it
# fails, and the target fails when any did, a part
# that the kernel killed among them.
#
# The two revisions run side by side, except for the derivative. One of its sign-off
# runs holds about 18 GB of the machine's 47 GB, and two side by side, or one beside a
# layout rebuild or the extra DRC, were killed for memory. Its revisions run one after
# the other, and nothing else big should run beside them.
SIGNOFF_FLAGS ?=
SIGNOFF_ONE_AT_A_TIME = $(filter 3.4,$(RELEASE))
# The whole run leaves the kit's extra DRC rules to drc-extra, a sign-off run of their own on
# the same GDS ($(SIGNOFF_CONFIG:.toml=_main.toml) sets decks.extra_rules false).
SIGNOFF_RUN_CONFIG = $(SIGNOFF_CONFIG:.toml=_main.toml)
signoff:
	$(MAKE) clean-flow
	$(MAKE) -j2 layout
	@pids=; status=0; \
	for cells in $(CELL_REVISIONS); do \
		( status=0; \
		echo "sign-off with the $$cells cell Liberty"; \
		signoff run $(SIGNOFF_RUN_CONFIG) -D cells=$$cells $(SIGNOFF_LAYOUT) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory power-cold CELLS=$$cells || status=1; \
		$(MAKE) --no-print-directory own-checks CELLS=$$cells || status=1; \
		$(MAKE) --no-print-directory reset-assertion CELLS=$$cells || status=1; \
		$(MAKE) --no-print-directory path-groups CELLS=$$cells || status=1; \
		exit $$status ) > $(BUILD)/signoff-$$cells.log 2>&1 & \
		pid=$$!; \
		$(if $(SIGNOFF_ONE_AT_A_TIME),wait $$pid || status=1; pid=;) \
		pids="$$pids $$pid"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for cells in $(CELL_REVISIONS); do cat $(BUILD)/signoff-$$cells.log; done; \
	$(MAKE) --no-print-directory drc-extra || status=1; \
	$(MAKE) --no-print-directory spare-reach || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# Floorplan and scan targets of a level's placed design, or of the DEF named by CHECK_DEF,
# with that level's settings (CHECK_SETTINGS).
CHECK_DEF ?= $(FLOW135)/placed.def
CHECK_SETTINGS ?= $(GRADE_SETTINGS)
CHECK_UTILIZATION_ROW ?= utilization_2.5
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) FLOW_GRADE=$(CHECK_SETTINGS) CHECK_UTILIZATION_ROW=$(CHECK_UTILIZATION_ROW) $(OPEN_LAYOUT) flow/check_floorplan.tcl > $(CHECK_DEF:.def=_check.log) 2>&1 \
		|| { grep -E "^(MISS|Error)" $(CHECK_DEF:.def=_check.log); exit 1; }
	@grep -E "^(utilization|floorplan|LISTED)" $(CHECK_DEF:.def=_check.log)

# picture of the placed design
picture: doc/placed.png
doc/placed.png: $(FLOW135)/placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT) flow/picture.tcl > $(FLOW135)/picture.log 2>&1 \
		|| { tail -20 $(FLOW135)/picture.log; exit 1; }

# picture of the routed chip, for the README, and of the derivative in doc/routed64.png
ROUTED_PICTURE = doc/routed$(if $(filter 3.4,$(RELEASE)),64).png
routed-picture: $(FINAL).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(ROUTED_PICTURE) QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT) flow/picture.tcl > $(dir $(FINAL))routed_picture.log 2>&1 \
		|| { tail -20 $(dir $(FINAL))routed_picture.log; exit 1; }

# ---------------------------------------------------------------------------------------
# Equivalence and CI

# CI takes both shipped levels from synthesis through global placement, scan stitching,
# the spare groups, the reset trees and legalization, side by side. The stages stop on a
# constraint that names nothing, an unconstrained endpoint or a supply that the grid does
# not reach. The floorplan check then holds each legal placement to the floorplan and scan
# targets, illegal macros among them, since global placement alone still lets cells into
# halos. The placed netlists are proved equal to rtl/, and sign-off's early check reads
# each placed design.
CI_DIR := $(BUILD)/ci
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := ci-signoff-derivative ci-signoff-grade ci-model unit ci-place ci-floorplan check-floorplan-fault \
	equiv-grade equiv-derivative equiv-fault early-grade early-derivative

.PHONY: ci-place ci-floorplan early-grade early-derivative equiv-grade equiv-derivative equiv-fault check-floorplan-fault \
	ci-signoff-grade ci-signoff-derivative ci-model ci

ci-place:
	$(MAKE) --no-print-directory -j2 $(FLOW135)/placed.def $(FLOW64)/placed.def

# The utilization target is missed on both levels and listed in signoff/pending. The check
# reports a placed design over it as a listed miss while the level's row stands there.
ci-floorplan: $(FLOW135)/placed.def $(FLOW64)/placed.def
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FLOW135)/placed.def CHECK_SETTINGS=$(GRADE_SETTINGS) CHECK_UTILIZATION_ROW=utilization_2.5
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FLOW64)/placed.def CHECK_SETTINGS=$(DERIVATIVE_SETTINGS) CHECK_UTILIZATION_ROW=utilization_3.4

# constraints and taps of each placed design at every mode and corner
early-grade: $(FLOW135)/placed.def
	signoff run signoff/okenite135.toml --early $< --out $(CI_DIR)/early135
early-derivative: $(FLOW64)/placed.def
	signoff run signoff/okenite64.toml --early $< --out $(CI_DIR)/early64

# netlists of the placed designs
$(FLOW135)/placed.v: $(FLOW135)/placed.def flow/write_netlist.tcl
	$(GRADE_LAYOUT) flow/write_netlist.tcl > $(FLOW135)/write_netlist.log 2>&1 || { tail -20 $(FLOW135)/write_netlist.log; exit 1; }
$(FLOW64)/placed.v: $(FLOW64)/placed.def flow/write_netlist.tcl
	$(DERIVATIVE_LAYOUT) flow/write_netlist.tcl > $(FLOW64)/write_netlist.log 2>&1 || { tail -20 $(FLOW64)/write_netlist.log; exit 1; }

# Each placed netlist, scan chains, spares and buffers included, against rtl/ in functional
# mode (scan_en and test_mode held at 0), the derivative with 16 cache sets. The scan
# outputs reach vid_fill only through the pad muxes, which scan_en holds on the functional
# side, so no port is left out.
$(CI_DIR)/cache_sets_16.sv:
	@mkdir -p $(@D)
	printf '`define OKENITE_CACHE_SETS 16\n' > $@
equiv-grade: $(FLOW135)/placed.v
	$(call EQUIVALENCE_CHECK,$(CI_DIR)/equiv135,$<,$(RTL_FILES),equal)
equiv-derivative: $(FLOW64)/placed.v $(CI_DIR)/cache_sets_16.sv
	$(call EQUIVALENCE_CHECK,$(CI_DIR)/equiv64,$<,$(CI_DIR)/cache_sets_16.sv $(RTL_FILES),equal)

# The same check on the grade's netlist with one gate changed must find the difference.
equiv-fault: $(FLOW135)/placed.def
	@mkdir -p $(CI_DIR)
	NETLIST_FILE=$(CI_DIR)/fault.v NETLIST_EDIT=tests/cases/equiv_fault.tcl $(GRADE_LAYOUT) flow/write_netlist.tcl \
		> $(CI_DIR)/fault.log 2>&1 || { tail -20 $(CI_DIR)/fault.log; exit 1; }
	@grep "^fault:" $(CI_DIR)/fault.log
	$(call EQUIVALENCE_CHECK,$(CI_DIR)/equiv_fault,$(CI_DIR)/fault.v,$(RTL_FILES),different)

# The bench's SRAM select check on three planted faults (signoff/okenite135.toml, [[fault]]):
# a line buffer selected in idle cycles, an SRAM selected with neither read nor write, and
# SRAM models that do not count themselves. Each must fail the bench.
.PHONY: sram-select-fault
sram-select-fault:
	signoff run signoff/okenite135.toml --only faults --out $(BUILD)/sram-select-fault

# The floorplan check on the grade's placed design with the faults of
# tests/cases/floorplan_faults.tcl. It must fail, and name each fault: a turned SRAM, two
# swapped pads and a core register that shifts from the pixel chain, which makes that chain
# fork. The derivative's placed design, checked with an empty pending list, must miss the
# utilization target, which the pending list otherwise lists.
FLOORPLAN_FAULT_MISSES := "bank_3 in row C is MX" "the west pads stand as" "chain 1 forks"
check-floorplan-fault: $(FLOW135)/placed.def $(FLOW64)/placed.def
	@mkdir -p $(CI_DIR)
	@if CHECK_DEF=$< CHECK_EDIT=tests/cases/floorplan_faults.tcl FLOW_GRADE=$(GRADE_SETTINGS) $(OPEN_LAYOUT) flow/check_floorplan.tcl \
		> $(CI_DIR)/check_floorplan_fault.log 2>&1; then \
		echo "the floorplan check passed a layout with planted faults"; exit 1; \
	fi
	@for miss in $(FLOORPLAN_FAULT_MISSES); do \
		grep -q "^MISS $$miss" $(CI_DIR)/check_floorplan_fault.log \
			|| { tail -20 $(CI_DIR)/check_floorplan_fault.log; echo "no miss for: $$miss"; exit 1; }; \
	done
	@if CHECK_DEF=$(FLOW64)/placed.def CHECK_PENDING=/dev/null CHECK_UTILIZATION_ROW=utilization_3.4 FLOW_GRADE=$(DERIVATIVE_SETTINGS) $(OPEN_LAYOUT) flow/check_floorplan.tcl \
		> $(CI_DIR)/check_floorplan_unlisted.log 2>&1; then \
		echo "the floorplan check passed the derivative's utilization with no pending row"; exit 1; \
	fi
	@grep -q "^MISS utilization" $(CI_DIR)/check_floorplan_unlisted.log \
		|| { tail -20 $(CI_DIR)/check_floorplan_unlisted.log; echo "no miss for: utilization"; exit 1; }
	@echo "planted faults found: $$(grep -c '^MISS' $(CI_DIR)/check_floorplan_fault.log) misses"

# the 135 MHz grade's bench, coverage and mutants at 7.407 ns
ci-signoff-grade:
	signoff run signoff/okenite135.toml --only $(SIGNOFF_CI_CHECKS)

# the 64-tile derivative's bench, coverage and mutants at 8.333 ns
ci-signoff-derivative:
	signoff run signoff/okenite64.toml --only $(SIGNOFF_CI_CHECKS)

ci-model:
	python3 -m pytest -q model

# Every step runs in order, and the first failure ends the run. The last line counts
# the steps.
ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
			echo "ci: $$step passed in $$(($$(date +%s) - start)) s"; \
		else \
			echo "ci: $$step failed after $$(($$(date +%s) - start)) s"; \
			echo "$$passed passed, 1 failed"; \
			exit 1; \
		fi; \
	done; \
	echo "$$passed passed, 0 failed"

# Unit testbench of the glyph cache: adjacent lookups of one set and the protocol models'
# counterexamples. The kit's clock gate comes from the own checks' cell models.
UNIT_DIR := $(BUILD)/unit
.PHONY: unit
unit:
	@mkdir -p $(UNIT_DIR)
	@for sets in 8 16; do \
		log=$(UNIT_DIR)/glyph_cache_$$sets.log; \
		printf '`define OKENITE_CACHE_SETS %s\n' $$sets > $(UNIT_DIR)/cache_sets_$$sets.sv; \
		$(SIMULATE) $(UNIT_DIR)/cache_sets_$$sets.sv tb/unit/glyph_cache_tb.sv $(RTL_FILES) signoff/checks/clock_gate_cells.v \
			--top glyph_cache_tb > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		echo "$$sets sets: $$(tail -1 $$log)"; \
		grep -q "^glyph_cache_tb: [0-9]* passed, 0 failed$$" $$log || exit 1; \
	done

# ---------------------------------------------------------------------------------------
# Protocol models of the glyph cache, outside CI (a few minutes)

.PHONY: model
model:
	MODEL_BUILD=$(BUILD)/models sh models/run.sh

# ---------------------------------------------------------------------------------------
# Own sign-off checks

# The targets that sign-off does not measure, each a script in signoff/checks/ on the final
# files that signoff/okenite.toml names. A script ends with one result line and exits 0 on
# a pass, 1 on a missed limit and 2 when it cannot run. Logs go to build/checks/CELLS/.
OWN_CHECKS := scan_shift xprop pix_insertion utilization em em_cold tm2_spacing clock_slew crossing_bound
CHECKS_DIR = $(BUILD)/checks/$(if $(filter 3.4,$(RELEASE)),okenite64/)$(CELLS)
CHECKS_RUN = LAYOUT='$(LAYOUT)' FOUR_STATE_SIM='$(FOUR_STATE_SIM)' SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_VAR_CELLS=$(CELLS) SIGNOFF_VAR_LAYOUT=$(LAYOUT_STAGE) \
	python3 signoff/checks/$(or $(CHECKS_SCRIPT_$(1)),$(1)).py
# em_cold: the drop and electromigration script on the cold-cache line's currents
CHECKS_SCRIPT_em_cold = em

# Timing reads the parasitics of the last sign-off run. CHECKS_TIMING=--estimate takes
# placement estimates instead, for a layout that sign-off has not extracted yet.
CHECKS_TIMING ?=
CHECKS_ARGS_xprop = --netlist $(FINAL).v
CHECKS_ARGS_pix_insertion = $(CHECKS_TIMING)
CHECKS_ARGS_clock_slew = $(CHECKS_TIMING)
CHECKS_ARGS_em = --table $(CHECKS_DIR)/em/busy_line.txt
CHECKS_ARGS_em_cold = --report $(COLD_SIGNOFF)/report.json --currents $(COLD_SIGNOFF)/ir --table $(CHECKS_DIR)/em/cold_line.txt

# The views take both lines' drop and electromigration tables from the em runs of own-checks,
# or run them here when those are missing or older than their inputs.
$(CHECKS_DIR)/em/busy_line.txt: $(FINAL).def $(SIGNOFF_DIR)/report.json signoff/checks/em.py
	@mkdir -p $(@D)
	$(call CHECKS_RUN,em) $(CHECKS_ARGS_em) > $(CHECKS_DIR)/em.log 2>&1 || { tail -1 $(CHECKS_DIR)/em.log; exit 1; }
$(CHECKS_DIR)/em/cold_line.txt: $(FINAL).def $(COLD_SIGNOFF)/report.json signoff/checks/em.py
	@mkdir -p $(@D)
	$(call CHECKS_RUN,em_cold) $(CHECKS_ARGS_em_cold) > $(CHECKS_DIR)/em_cold.log 2>&1 || { tail -1 $(CHECKS_DIR)/em_cold.log; exit 1; }
views: $(CHECKS_DIR)/em/busy_line.txt $(CHECKS_DIR)/em/cold_line.txt

# fault cases: each must make its script miss its limit (exit 1)
FAULT_ARGS_scan_shift = --edit tests/cases/scan_chain_break.tcl
FAULT_ARGS_xprop = --patch tests/cases/xprop_palette_unreset.patch
FAULT_ARGS_pix_insertion = $(CHECKS_TIMING) --edit tests/cases/pix_clock_detour.tcl
FAULT_ARGS_utilization = --def tests/cases/utilization_fault.def
FAULT_ARGS_em = --def tests/cases/em_fault/layout.def --report tests/cases/em_fault/report.json --currents tests/cases/em_fault
FAULT_ARGS_em_cold = --def tests/cases/em_finger_fault/layout.def --report tests/cases/em_finger_fault/report.json --currents tests/cases/em_finger_fault
FAULT_ARGS_tm2_spacing = --layout tests/cases/tm2_spacing_fault.def
FAULT_ARGS_clock_slew = $(CHECKS_TIMING) --edit tests/cases/pix_clock_unbuffered.tcl
FAULT_ARGS_crossing_bound = --mode func --constraints tests/cases/crossing_bound_fault.sdc

.PHONY: own-checks checks-faults

own-checks:
	@mkdir -p $(CHECKS_DIR); passed=0; failed=0; \
	$(foreach check,$(OWN_CHECKS),\
		$(call CHECKS_RUN,$(check)) $(CHECKS_ARGS_$(check)) > $(CHECKS_DIR)/$(check).log 2>&1 \
			&& passed=$$((passed + 1)) || failed=$$((failed + 1)); \
		tail -1 $(CHECKS_DIR)/$(check).log;) \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# A fault case passes when its script fails on the limit. A pass, or a script that cannot
# run, fails it.
checks-faults:
	@mkdir -p $(CHECKS_DIR); passed=0; failed=0; \
	$(foreach check,$(OWN_CHECKS),\
		$(call CHECKS_RUN,$(check)) $(FAULT_ARGS_$(check)) > $(CHECKS_DIR)/$(check).fault.log 2>&1; status=$$?; \
		if [ $$status -eq 1 ]; then passed=$$((passed + 1)); echo "fault found: $$(tail -1 $(CHECKS_DIR)/$(check).fault.log)"; \
		else failed=$$((failed + 1)); echo "fault missed (exit $$status): $$(tail -1 $(CHECKS_DIR)/$(check).fault.log)"; fi;) \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ---------------------------------------------------------------------------------------
# Spare reach

# Every register within 150 um of the centre of a whole spare group, on the final layout of
# the 135 MHz grade, or of the derivative with RELEASE=3.4. The fault case asks for 100 um,
# which the layout does not meet.
SPARE_REACH_DEF = $(if $(filter 3.4,$(RELEASE)),$(FLOW64),$(FLOW135))/final.def
.PHONY: spare-reach spare-reach-fault
spare-reach: $(SPARE_REACH_DEF)
	$(PYTHON_EXE) flow/spare_reach.py $<
spare-reach-fault: $(SPARE_REACH_DEF)
	@$(PYTHON_EXE) flow/spare_reach.py $< --limit 100; status=$$?; \
	if [ $$status -ne 1 ]; then echo "the spare reach ended with exit $$status at 100 um, not 1"; exit 1; fi

# ---------------------------------------------------------------------------------------
# Link reset assertion

# The link resets' assertion edge, from the synchronizer through the reset tree, the
# clear pins and the cleared registers into the logic behind them, must settle within one
# core period (the specification, section Clocks and resets). It is timed with preset and
# clear arcs on, in functional mode at the slow corner, on sign-off's parasitics. The
# fault case times it at a core period of 5 ns and must fail on the edge itself.
# The SRAM masters are those of the sign-off configuration's [[macro]] entries, as the own
# scripts read them: the 512x64 alone for the grade, and both sizes for the derivative.
SIGNOFF_SRAMS = $(shell SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) python3 -c \
	'import sys; sys.path.insert(0, "signoff/checks"); import common; print(*common.srams())')
RESET_ASSERTION_LIBS = $(foreach lib,sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C \
	$(addsuffix _slow_1p08V_125C,$(SIGNOFF_SRAMS)),$(CELLS_HOME_$(CELLS))/platforms/ihp-sg13g2/lib/$(lib).lib)
RESET_ASSERTION = SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) DEF=$(FINAL).def SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	LIBS="$(RESET_ASSERTION_LIBS)" FLOW_HOME=$(CELLS_HOME_$(CELLS)) $(LAYOUT) flow/reset_assertion.tcl
.PHONY: reset-assertion reset-assertion-fault
reset-assertion:
	@mkdir -p $(REPORTS)
	@SDC=$(RELEASE_FUNC_SDC) $(RESET_ASSERTION) > $(REPORTS)/reset_assertion.log 2>&1; status=$$?; \
	grep -E "^(tree|assertion|  [a-z])" $(REPORTS)/reset_assertion.log; tail -1 $(REPORTS)/reset_assertion.log; exit $$status
# The script's Tcl errors end with exit 1 as well, so the fault case also asks for the
# miss line.
reset-assertion-fault:
	@mkdir -p $(REPORTS)
	@SDC=tests/cases/reset_assertion_fault.sdc $(RESET_ASSERTION) > $(REPORTS)/reset_assertion_fault.log 2>&1; status=$$?; \
	tail -1 $(REPORTS)/reset_assertion_fault.log; \
	if [ $$status -ne 1 ]; then echo "the assertion check ended with exit $$status at a 5 ns core period, not 1"; exit 1; fi; \
	grep -q "^reset_assertion: FAIL, the assertion edge misses core_clk at 5 ns" $(REPORTS)/reset_assertion_fault.log \
		|| { echo "the assertion check stopped at a 5 ns core period without timing the edge"; exit 1; }

# ---------------------------------------------------------------------------------------
# Path groups and exceptions

# The worst path of each path group in both modes, setup at the slow corner and hold at the
# fast one, and the endpoints that each exception reaches, as RST tables for a run record.
# They time the final layout with the parasitics of the last sign-off run (PATH_GROUPS_SIGNOFF).
# A group that matches nothing or finds no path fails the target.
REPORTS = $(BUILD)/reports/$(if $(filter 3.4,$(RELEASE)),okenite64/)$(CELLS)
PATH_GROUPS_SIGNOFF ?= $(SIGNOFF_DIR)
PATH_GROUPS_RUN = LAYOUT='$(LAYOUT)' SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_VAR_CELLS=$(CELLS) SIGNOFF_VAR_LAYOUT=$(LAYOUT_STAGE) \
	python3 flow/path_groups.py --signoff $(PATH_GROUPS_SIGNOFF)

# fault case: one group names a register that the netlist does not hold, another joins
# objects that no path joins, and the report must fail on both
PATH_GROUPS_FAULTS := "old register name in func at slow_1p08V_125C: -from matches nothing" \
	"SRAM read into the pixel domain in func at slow_1p08V_125C: finds no path"

.PHONY: path-groups path-groups-fault

path-groups:
	@mkdir -p $(REPORTS)
	$(PATH_GROUPS_RUN) --out $(REPORTS)/path_groups.rst > $(REPORTS)/path_groups.log 2>&1 \
		|| { tail -20 $(REPORTS)/path_groups.log; exit 1; }
	@tail -1 $(REPORTS)/path_groups.log

path-groups-fault:
	@mkdir -p $(REPORTS)
	@$(PATH_GROUPS_RUN) --edit tests/cases/path_groups_faults.tcl --out $(REPORTS)/path_groups_fault.rst \
		> $(REPORTS)/path_groups_fault.log 2>&1; status=$$?; \
	if [ $$status -ne 2 ]; then \
		tail -20 $(REPORTS)/path_groups_fault.log; echo "the report ended with exit $$status on planted faults, not 2"; exit 1; \
	fi
	@for fault in $(PATH_GROUPS_FAULTS); do \
		grep -qF "$$fault" $(REPORTS)/path_groups_fault.log \
			|| { tail -20 $(REPORTS)/path_groups_fault.log; echo "no error for: $$fault"; exit 1; }; \
	done
	@echo "planted faults found: $$(grep -c '^path_groups: error:' $(REPORTS)/path_groups_fault.log) errors"

# ---------------------------------------------------------------------------------------
# Clean

# Each level empties its own folder alone.
clean-flow:
	rm -rf $(dir $(FINAL))

FORCE:

# ---------------------------------------------------------------------------------------
# Release 3.4: the derivative with a 64-tile cache

# A full rebuild in $(FLOW64) of today's RTL with 16 cache sets, at 8.333 ns and with the
# kit's cell Liberty (revision 0.1.4) from synthesis on, on a die of its own. It runs
# release 2.0's stages with the settings of flow/derivative64.tcl, whose coverage banks
# are the 1024x64 SRAM.
DERIVATIVE_NETLIST := $(FLOW64)/synth/okenite.v
DERIVATIVE_SETTINGS := flow/derivative64.tcl
DERIVATIVE_DEFINES := OKENITE_CACHE_SETS=16
DERIVATIVE_BANK_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
DERIVATIVE_LAYOUT = FLOW_HOME=$(KIT_CELLS) FLOW_BUILD_DIR=$(FLOW64) FLOW_GRADE=$(DERIVATIVE_SETTINGS) $(LAYOUT)

$(FLOW64)/%.stamp: $$(DERIVATIVE_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(DERIVATIVE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

DERIVATIVE_INPUTS_synth = tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(RTL_FILES)
$(DERIVATIVE_NETLIST): $(FLOW64)/synth.stamp | $(KIT_CELLS)/platforms/ihp-sg13g2/lib
	@mkdir -p $(@D)
	SYNTH_DEFINES=$(DERIVATIVE_DEFINES) FLOW_HOME=$(KIT_CELLS) $(SYNTHESIZE) $@ $(@D) constraints/func.sdc $(RTL_FILES) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

# $(call DERIVATIVE_STAGE,STAGE,SCRIPT,MORE_INPUTS,SUMMARY), as GRADE_STAGE above
define DERIVATIVE_STAGE
DERIVATIVE_INPUTS_$(1) = $(2) $(3) $(LAYOUT_SETUP) $(DERIVATIVE_SETTINGS) flow/timing.tcl tools/layout_options.tcl \
	tools/repair_options.tcl $(CONSTRAINTS)
$(FLOW64)/$(1).def: $(FLOW64)/$(1).stamp | $(KIT_CELLS)/platforms/ihp-sg13g2/lib
	$$(DERIVATIVE_LAYOUT) $(2) > $(FLOW64)/$(1).log 2>&1 || { tail -20 $(FLOW64)/$(1).log; exit 1; }
	@grep -E "$(4)" $(FLOW64)/$(1).log | tail -30 || true
endef
$(eval $(call DERIVATIVE_STAGE,floorplan,flow/floorplan.tcl,flow/pads.tcl $(DERIVATIVE_NETLIST),^floorplan))
$(eval $(call DERIVATIVE_STAGE,scan_swap,flow/scan_swap.tcl,$(FLOW64)/floorplan.def,^scan))
$(eval $(call DERIVATIVE_STAGE,grid,flow/grid.tcl,$(FLOW64)/scan_swap.def,^(grid|TopMetal2)))
$(eval $(call DERIVATIVE_STAGE,place_global,flow/place_global.tcl,flow/scan_trace.tcl $(FLOW64)/grid.def,^slack))
$(eval $(call DERIVATIVE_STAGE,scan_stitch,flow/scan_stitch.tcl,flow/scan_trace.tcl $(FLOW64)/place_global.def,^scan chain))
$(eval $(call DERIVATIVE_STAGE,spares,flow/spares.tcl,$(FLOW64)/scan_stitch.def,^spares))
$(eval $(call DERIVATIVE_STAGE,reset_tree,flow/reset_tree.tcl,$(FLOW64)/spares.def,^reset))
$(eval $(call DERIVATIVE_STAGE,placed,flow/place_detail.tcl,$(FLOW64)/reset_tree.def,^slack))
$(eval $(call DERIVATIVE_STAGE,cts,flow/clock_tree.tcl,$(FLOW64)/placed.def,$(GRADE_SLACKS)|^clock slow|^SRAM tap))
$(eval $(call DERIVATIVE_STAGE,routed,flow/route.tcl,$(FLOW64)/cts.def,$(GRADE_SLACKS)|GRT-9010|Number of violations|ANT-0002))

# The post-route ECO on sign-off's parasitics, as release 2.0's, with the bank SRAM's LEF
# in the extraction. The figures are in $(DERIVATIVE_ECO)/figures.rst.
DERIVATIVE_ECO := $(FLOW64)/eco
DERIVATIVE_INPUTS_eco = flow/eco.tcl flow/eco_steps.tcl flow/extract.tcl flow/eco_timing.tcl flow/eco_library_table.py \
	$(LAYOUT_SETUP) $(DERIVATIVE_SETTINGS) flow/timing.tcl tools/repair_options.tcl $(CONSTRAINTS) $(FLOW64)/routed.def
$(FLOW64)/eco.def: ECO_TIMING_ENV = FLOW_GRADE=$(DERIVATIVE_SETTINGS)
$(FLOW64)/eco.def: export EXTRACT_MACROS = $(DERIVATIVE_BANK_SRAM)
$(FLOW64)/eco.def: $(FLOW64)/eco.stamp | $(KIT_CELLS)/platforms/ihp-sg13g2/lib
	rm -rf $(DERIVATIVE_ECO) && mkdir -p $(DERIVATIVE_ECO)
	$(call EXTRACT,$(FLOW64)/routed.def,$(DERIVATIVE_ECO)/start)
	$(call ECO_TIMING,$(FLOW64)/routed.def,$(DERIVATIVE_ECO)/start,$(DERIVATIVE_ECO)/before)
	$(DERIVATIVE_LAYOUT) flow/eco.tcl > $(FLOW64)/eco.log 2>&1 || { rm -f $@; tail -20 $(FLOW64)/eco.log; exit 1; }
	@grep -E "^eco changes|DRT-0199|ANT-0002" $(FLOW64)/eco.log | tail -3
	$(call EXTRACT,$(FLOW64)/eco.def,$(DERIVATIVE_ECO)/after)
	$(call ECO_TIMING,$(FLOW64)/eco.def,$(DERIVATIVE_ECO)/after,$(DERIVATIVE_ECO)/after)
	$(PYTHON_EXE) flow/eco_library_table.py --stage eco figures --before $(DERIVATIVE_ECO)/before \
		--after $(DERIVATIVE_ECO)/after --log $(FLOW64)/eco.log --out $(DERIVATIVE_ECO)/figures.rst || { rm -f $@; exit 1; }

DERIVATIVE_INPUTS_final = flow/finish.tcl flow/check_ties.tcl $(LAYOUT_SETUP) $(DERIVATIVE_SETTINGS) $(FLOW64)/eco.def
$(FLOW64)/final.def $(FLOW64)/final.v &: $(FLOW64)/final.stamp | $(KIT_CELLS)/platforms/ihp-sg13g2/lib
	$(DERIVATIVE_LAYOUT) flow/finish.tcl > $(FLOW64)/final.log 2>&1 || { tail -20 $(FLOW64)/final.log; exit 1; }
	$(call CHECK_TIES,$(FLOW64)/final.def,$(FLOW64)/check_ties.log) || { rm -f $(FLOW64)/final.def; exit 1; }

DERIVATIVE_INPUTS_gds = flow/gds.py $(FLOW64)/final.def
$(FLOW64)/sealring.gds: $(FLOW64)/final.def
	@size=$$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000; exit }' $<); \
	set -- $$size; \
	$(KLAYOUT_KIT) -r $(SEAL_RING_SCRIPT) -rd width=$$1 -rd height=$$2 -rd output=$@ > $(FLOW64)/sealring.log 2>&1 \
		|| { tail -20 $(FLOW64)/sealring.log; exit 1; }
$(FLOW64)/final.gds: $(FLOW64)/gds.stamp $(FLOW64)/sealring.gds
	$(PYTHON_EXE) flow/gds.py $(FLOW64)/final.def $@ --seal $(FLOW64)/sealring.gds --macro $(DERIVATIVE_BANK_SRAM) \
		> $(FLOW64)/gds.log 2>&1 || { rm -f $@; tail -20 $(FLOW64)/gds.log; exit 1; }
	@grep -E "^density" $(FLOW64)/gds.log

# Tie nets: one tie cell each, no buffer behind it, and its loads within 80 um.
# $(call CHECK_TIES,DEF,LOG,SETTINGS) fails on any miss. Both levels' final stages run it,
# and check-ties runs it on TIES_DEF (the level's final layout) without rebuilding anything. The fault case plants a buffer behind
# one tie and moves another 300 um from its loads, and must fail on both.
CHECK_TIES = ( CHECK_DEF=$(1) FLOW_GRADE=$(or $(3),$(DERIVATIVE_SETTINGS)) $(OPEN_LAYOUT) flow/check_ties.tcl > $(2) 2>&1; status=$$?; \
	grep -E "^(MISS|ties|Error)" $(2); exit $$status )
TIES_DEF ?= $(FINAL).def
.PHONY: check-ties check-ties-fault
check-ties:
	@mkdir -p $(CI_DIR)
	@$(call CHECK_TIES,$(TIES_DEF),$(CI_DIR)/check_ties.log,$(VIEWS_SETTINGS))
check-ties-fault:
	@mkdir -p $(CI_DIR)
	@CHECK_DEF=$(TIES_DEF) CHECK_EDIT=tests/cases/tie_faults.tcl FLOW_GRADE=$(VIEWS_SETTINGS) $(OPEN_LAYOUT) flow/check_ties.tcl \
		> $(CI_DIR)/check_ties_fault.log 2>&1 && { echo "the tie check passed a layout with planted faults"; exit 1; }; \
	grep -q "^MISS .* feeds sg13g2_buf_1 planted_tie_buffer" $(CI_DIR)/check_ties_fault.log \
		|| { tail -20 $(CI_DIR)/check_ties_fault.log; echo "no miss for the planted buffer"; exit 1; }; \
	grep -q "^MISS .* reaches .* [0-9.]* um away" $(CI_DIR)/check_ties_fault.log \
		|| { tail -20 $(CI_DIR)/check_ties_fault.log; echo "no miss for the moved tie"; exit 1; }; \
	echo "planted faults found: $$(grep -c '^MISS' $(CI_DIR)/check_ties_fault.log) misses"

.PHONY: derivative-synth derivative-place derivative-cts derivative-route derivative
derivative-synth: $(DERIVATIVE_NETLIST)
derivative-place: $(FLOW64)/placed.def
derivative-cts: $(FLOW64)/cts.def
derivative-route: $(FLOW64)/routed.def
derivative: $(FLOW64)/final.def $(FLOW64)/final.v $(FLOW64)/final.gds
