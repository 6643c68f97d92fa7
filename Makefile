# pdec: seven-layer platform, synthesis and the layout flow to GDS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

# Speed grade: the functional core clock period in ps. It reaches the
# constraints (constraints/pdec.sdc reads it from the environment), synthesis
# and the layout, the views and the Liberty check, the chip harness, the bench
# lanes and the sign-off configuration, whose design file make writes for the
# grade (scripts/grade_design.py) and whose modes hand the period to the
# constraints. The default is the grade that last reached SIGNOFF PASS;
# make CLK_PERIOD_PS=1250 builds the 800 MHz grade.
CLK_PERIOD_PS ?= 1111
export CLK_PERIOD_PS

TOP := pdec
BUILD ?= build
BUILD_DIR := $(abspath $(BUILD))
PLATFORM_DIR := $(BUILD_DIR)/platform/asap7_7m
KEYS := $(BUILD)/keys
FLOW := $(BUILD)/flow
RESULTS := $(FLOW)/results/asap7/$(TOP)/base

# The sign-off configuration at the grade: its design file, and both
# variables on each run's command line
GRADE_DESIGN := $(BUILD)/grade/design.json
SIGNOFF_GRADE = -D clk_period_ps=$(CLK_PERIOD_PS) -D design=$(GRADE_DESIGN)

RTL_FILES ?= rtl/pdec_pkg.sv $(filter-out rtl/pdec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES ?= $(wildcard rtl/*.svh)
SDC_FILES := constraints/pdec.sdc constraints/pdec_scan.sdc
FLOORPLAN_MK ?= $(CURDIR)/flow/floorplan.mk

# Every layout script and setting counts for the floorplan, since the hooks
# source helpers of their own. The ECO's sessions start from the final DEF
# and count for the ECO alone.
LAYOUT_SCRIPTS := $(filter-out flow/derive_platform.tcl flow/eco_%.tcl,$(wildcard flow/*.tcl flow/*.mk))
LAYOUT_CONFIG := $(CURDIR)/flow/config.mk
LAYOUT_VARIABLES := BUILD_DIR=$(BUILD_DIR) FLOORPLAN_MK=$(FLOORPLAN_MK)
LAYOUT_STEP = $(call layout,$(LAYOUT_CONFIG),$(abspath $(FLOW)),$(LAYOUT_VARIABLES) $(1))
LAYOUT_SCRIPT = $(call layout,$(LAYOUT_CONFIG),$(abspath $(FLOW)),$(LAYOUT_VARIABLES) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3))

# Rules of the hand-off views, gate-level simulations and own reports
include $(wildcard mk/*.mk)

.PHONY: platform synth floorplan place classes cts route final equivalence early bench lanes layout-check layout-check-broken picture routed-picture spare-picture ci ci-layout-bench ci-layout ci-bench ci-coverage ci-mutants power-sources congestion-report signoff clean FORCE

# Content keys
# A stage runs again only when the content of its inputs changes. Each key
# file holds a hash of the stage's inputs and is rewritten only when that
# hash moves, so that make's dates follow content. The hash takes the files'
# contents in order and leaves their paths out, so that one build reached
# by another path keeps its keys. $(call key,FILES,WORDS)
define key
@mkdir -p $(dir $@)
@{ sha256sum $(1) /dev/null | cut -c1-64; echo '$(2)'; } | sha256sum | cut -c1-64 > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

KIT := $(FLOW_HOME)/platforms/asap7
KIT_FILES := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/rcx_patterns.rules $(KIT)/setRC.tcl \
	$(KIT)/openRoad/make_tracks.tcl $(KIT)/config.mk $(KIT)/fastroute.tcl \
	$(KIT)/KLayout/asap7.lyt $(KIT)/KLayout/asap7.lyp

$(KEYS)/platform.key: FORCE
	$(call key,flow/derive_platform.tcl $(KIT_FILES),)

$(KEYS)/synth.key: $(KEYS)/platform.key FORCE
	$(call key,$< tools/synth.tcl tools/tools.mk flow/cells_by_instance.awk constraints/pdec.sdc $(RTL_FILES) $(RTL_INCLUDES),$(TOOL_VERSIONS) $(RTL_FILES) CLK_PERIOD_PS=$(CLK_PERIOD_PS))

# The layout follows the netlist itself, so an edit that leaves the netlist
# as it was does not start it again.
$(KEYS)/floorplan.key: $(BUILD)/synth/done FORCE
	$(call key,$(KEYS)/platform.key $(BUILD)/synth/$(TOP).v $(SDC_FILES) $(FLOORPLAN_MK) $(LAYOUT_SCRIPTS) tools/tools.mk,$(LAYOUT_SCRIPTS) CLK_PERIOD_PS=$(CLK_PERIOD_PS))

$(KEYS)/place.key: $(KEYS)/floorplan.key FORCE
	$(call key,$<,)

$(KEYS)/cts.key: $(KEYS)/place.key FORCE
	$(call key,$<,)

$(KEYS)/route.key: $(KEYS)/cts.key FORCE
	$(call key,$<,)

$(KEYS)/final.key: $(KEYS)/route.key FORCE
	$(call key,$<,)

$(KEYS)/equivalence.key: $(KEYS)/place.key FORCE
	$(call key,$< $(KEYS)/synth.key $(EQUIVALENCE_INPUTS),)

# Seven-layer platform
platform: $(BUILD)/platform/done

$(BUILD)/platform/done: $(KEYS)/platform.key
	tclsh flow/derive_platform.tcl $(KIT) $(PLATFORM_DIR)
	cp $< $@

# The grade's design file, rewritten only when its content changes
$(GRADE_DESIGN): design.json scripts/grade_design.py FORCE
	python3 scripts/grade_design.py design.json $(CLK_PERIOD_PS) $@

# Synthesis
synth: $(BUILD)/synth/done

$(BUILD)/synth/done: $(KEYS)/synth.key | $(BUILD)/platform/done
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,$(TOP),constraints/pdec.sdc,$(RTL_FILES))
	cp $(BUILD)/synth/synth.v $(BUILD)/synth/$(TOP).v
	awk -f flow/cells_by_instance.awk $(BUILD)/synth/$(TOP).v > $(BUILD)/synth/reports/cells_by_instance.txt
	cat $(BUILD)/synth/reports/results.txt $(BUILD)/synth/reports/cells_by_instance.txt
	cp $< $@

# Floorplan
# The layout reads both constraint files, since the scan ports stand in the
# RTL from the start. The grid is checked before any cell is placed.
floorplan: $(FLOW)/floorplan.done

$(FLOW)/floorplan.done: $(KEYS)/floorplan.key
	rm -rf $(FLOW) && mkdir -p $(FLOW)
	cat $(SDC_FILES) > $(FLOW)/pdec.sdc
	$(call LAYOUT_STEP,do-yosys do-1_synth do-floorplan)
	$(call LAYOUT_SCRIPT,flow/check_grid.tcl,2_check_grid)
	$(call LAYOUT_SCRIPT,flow/ir_estimate.tcl,2_ir_estimate)
	cp $< $@

# Placement, through detailed placement, with the checks that CI holds it to
place: $(FLOW)/place.done

$(FLOW)/place.done: $(KEYS)/place.key | $(FLOW)/floorplan.done
	rm -f $(RESULTS)/3_* $(FLOW)/3_place.def
	$(call LAYOUT_STEP,do-place)
	$(call LAYOUT_SCRIPT,flow/write_def.tcl,3_write_def)
	for mode in flow func shift; do \
		$(call LAYOUT_SCRIPT,flow/check_constraints.tcl,3_check_constraints_$$mode,CHECK_MODE=$$mode CHECK_SDC_FILES='$(addprefix $(CURDIR)/,$(SDC_FILES))') || exit 1; \
	done
	$(call LAYOUT_SCRIPT,flow/check_placement.tcl,3_check_placement)
	$(call LAYOUT_SCRIPT,flow/report_placed.tcl,3_report_placed,CHECK_SDC_FILES='$(addprefix $(CURDIR)/,$(SDC_FILES))')
	$(call LAYOUT_SCRIPT,flow/report_classes.tcl,3_report_classes,REPORT_STAGE=3_place CHECK_SDC_FILES='$(addprefix $(CURDIR)/,$(SDC_FILES))')
	cp $< $@

# Clock trees, with the timing repair that waits for them
cts: $(FLOW)/cts.done

$(FLOW)/cts.done: $(KEYS)/cts.key | $(FLOW)/place.done
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(call LAYOUT_STEP,do-cts)
	$(call LAYOUT_SCRIPT,flow/report_stage.tcl,4_report_cts,REPORT_STAGE=4_cts)
	cp $< $@

# Worst path of each timing class at a later stage: make classes CLASS_STAGE=5_1_grt
CLASS_STAGE ?= 4_cts
classes: $(FLOW)/cts.done
	$(call LAYOUT_SCRIPT,flow/report_classes.tcl,$(CLASS_STAGE)_report_classes,REPORT_STAGE=$(CLASS_STAGE) CHECK_SDC_FILES='$(addprefix $(CURDIR)/,$(SDC_FILES))')

# Global and detailed route
route: $(FLOW)/route.done

$(FLOW)/route.done: $(KEYS)/route.key | $(FLOW)/cts.done
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(call LAYOUT_STEP,do-5_1_grt)
	$(call LAYOUT_SCRIPT,flow/report_stage.tcl,5_report_grt,REPORT_STAGE=5_1_grt)
	$(call LAYOUT_STEP,do-5_2_route)
	cp $< $@

# Fill, final report and DEF, and the GDS merged with the platform's cells
final: $(FLOW)/final.done

$(FLOW)/final.done: $(KEYS)/final.key | $(FLOW)/route.done
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(call LAYOUT_STEP,do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	cp $< $@

# Equivalence of the placed, scan-stitched netlist with the RTL
equivalence: $(BUILD)/equivalence/done

$(BUILD)/equivalence/done: $(KEYS)/equivalence.key | $(FLOW)/place.done
	rm -rf $(BUILD)/equivalence && mkdir -p $(BUILD)/equivalence/in
	$(call LAYOUT_SCRIPT,$(EQUIVALENCE_NETLIST),3_equivalence_netlist,NETLIST_OUT=$(BUILD_DIR)/equivalence/in/placed.v)
	$(call reference,$(BUILD)/equivalence/in/reference.v,$(TOP),$(RTL_FILES))
	cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/in/stages
	$(call equivalence,$(BUILD)/equivalence,$(KIT)/lib/NLDM)
	cp $< $@

# Sign-off runs
early: $(FLOW)/place.done $(GRADE_DESIGN)
	signoff run signoff/$(TOP).toml $(SIGNOFF_GRADE) -j $(NUM_CORES) --early $(FLOW)/3_place.def --out $(BUILD)/signoff/early

# Sign-off reads the derived platform's extraction rules for its corners.
bench: $(BUILD)/platform/done $(GRADE_DESIGN)
	signoff run signoff/$(TOP).toml $(SIGNOFF_GRADE) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# Floorplan and scan targets of the placed design
LAYOUT_CHECK ?= scripts/check_layout.tcl

layout-check: $(FLOW)/place.done
	@test -f $(LAYOUT_CHECK) || { echo "layout check $(LAYOUT_CHECK) is missing"; exit 1; }
	$(call LAYOUT_SCRIPT,$(LAYOUT_CHECK),3_check_layout)

# A chain list that leaves out one functional flop (chain 6, place 200) must
# fail the check with that flop on no chain, though spare flops stay off the
# chains too.
layout-check-broken: layout-check
	awk -F'\t' -v OFS='\t' '$$1 == 6 && $$3 == 200 {next} $$1 == 6 && $$3 > 200 {$$3--} {print}' \
		$(RESULTS)/scan_chains.tsv > $(FLOW)/scan_chains_broken.tsv
	! $(call LAYOUT_SCRIPT,$(LAYOUT_CHECK),3_check_layout_broken,SCAN_CHAINS=$(abspath $(FLOW))/scan_chains_broken.tsv) \
		> $(FLOW)/check_layout_broken.log
	grep -E '^MISS chains: .* is on no chain' $(FLOW)/check_layout_broken.log

# The DR-1 and DR-9 runs at 2 and 4 strength lanes; the default build has 8
lanes:
	scripts/bench_lanes.sh $(BUILD)/lanes

# Pictures of the placed and routed block, drawn by OpenROAD offscreen:
# $(call draw,DEF,PNG,LOG)
define draw
QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) \
	PICTURE_PNG=$(2) openroad -no_init -exit flow/layout_picture.tcl > $(3) 2>&1
endef

picture: $(FLOW)/place.done
	$(call draw,$(FLOW)/3_place.def,doc/pdec_placed.png,$(FLOW)/picture.log)

routed-picture: $(FLOW)/final.done
	$(call draw,$(RESULTS)/6_final.def,doc/pdec_routed.png,$(FLOW)/routed_picture.log)

# The placed block with each spare cluster ringed
spare-picture: $(FLOW)/place.done
	PICTURE_SPARES=1 $(call draw,$(FLOW)/3_place.def,doc/pdec_spares.png,$(FLOW)/spare_picture.log)

# Continuous integration
# The layout job also applies the ECO rehearsal's patch to a copy, so that a
# change of the RTL or the bench that the patch no longer fits fails CI.
# Three jobs run side by side on 14 threads in all: the layout, the bench and
# the lane runs (4), the coverage (4), and the mutants (6). With -k
# and .WAIT a job goes on past a failed part, so every check runs and any
# failure still fails make ci. Each sign-off run needs its own folder, since a
# run empties it first.
CI_JOBS := 3
CI_CHECK_CORES := 4
CI_MUTANT_CORES := 6

ci: grade-defaults grade-defaults-broken
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target ci-layout-bench ci-coverage ci-mutants

ci-layout-bench: ci-layout .WAIT ci-bench .WAIT lanes

# The flow's own make calls must not run in parallel.
ci-layout: $(BUILD)/platform/done
	time $(MAKE) --no-print-directory -j 1 place equivalence layout-check layout-check-broken early eco-src

ci-bench: $(BUILD)/platform/done $(GRADE_DESIGN)
	signoff run signoff/$(TOP).toml $(SIGNOFF_GRADE) -j $(CI_CHECK_CORES) --only lock,design,bench --out $(BUILD)/signoff/ci/bench

ci-coverage: $(BUILD)/platform/done $(GRADE_DESIGN)
	signoff run signoff/$(TOP).toml $(SIGNOFF_GRADE) -j $(CI_CHECK_CORES) --only coverage --out $(BUILD)/signoff/ci/coverage

ci-mutants: $(BUILD)/platform/done $(GRADE_DESIGN)
	signoff run signoff/$(TOP).toml $(SIGNOFF_GRADE) -j $(CI_MUTANT_CORES) --only mutants --out $(BUILD)/signoff/ci/mutants

# Feed points of the sign-off configuration, which must match the layout
power-sources: $(FLOW)/final.done
	python3 scripts/power_sources.py $(RESULTS)/6_final.def $(BUILD)/pdec_power.toml
	@cmp -s $(BUILD)/pdec_power.toml signoff/pdec_power.toml || \
		{ echo "signoff/pdec_power.toml does not match the layout: copy $(BUILD)/pdec_power.toml over it"; exit 1; }

# Overflow of the last global route over the SRAM rows (DR-12)
congestion-report: $(FLOW)/final.done
	python3 scripts/congestion_macros.py $(FLOW)/reports/asap7/$(TOP)/base/congestion_post_recover_power.rpt \
		$(RESULTS)/6_final.def $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# Whole sign-off of the routed layout, with the project's own scripts, and
# then of the metal-only ECO rehearsal on that layout (mk/eco.mk). Every
# script runs even when one fails, and so do both runs of the command, whose
# figures go to runs/signoff.csv. The command stands on a line of its own,
# since make -n runs every line that calls make.
SIGNOFF_CORES ?= 14
# The views and the Liberty check time each mode and corner in a session of
# its own, three of them side by side.
SIGNOFF_SCRIPT_JOBS := 3
SIGNOFF_SCRIPTS := power-sources congestion-report views grade-check track-report liberty-check platform-check \
	size-report spare-map scan-sim reset-sim harness \
	grade-check-broken track-report-broken liberty-check-broken platform-check-broken spare-map-broken scan-sim-broken \
	reset-sim-broken harness-broken
ECO_SIGNOFF_SCRIPTS := eco eco-check eco-config-check eco-fingerprint-broken eco-edits-broken eco-track-report-broken

signoff: $(FLOW)/final.done $(GRADE_DESIGN)
	rm -f $(BUILD)/signoff_scripts.failed $(BUILD)/signoff_runs.failed
	for target in $(SIGNOFF_SCRIPTS); do \
		$(MAKE) --no-print-directory -j $(SIGNOFF_SCRIPT_JOBS) $$target || echo $$target >> $(BUILD)/signoff_scripts.failed; \
	done
	signoff run signoff/$(TOP).toml $(SIGNOFF_GRADE) -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/full || echo base >> $(BUILD)/signoff_runs.failed
	for target in $(ECO_SIGNOFF_SCRIPTS); do \
		$(MAKE) --no-print-directory -j $(SIGNOFF_SCRIPT_JOBS) $$target || echo $$target >> $(BUILD)/signoff_scripts.failed; \
	done
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_GRADE) -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/eco || echo rehearsal >> $(BUILD)/signoff_runs.failed
	@if test -s $(BUILD)/signoff_scripts.failed; then echo "project scripts failed: $$(cat $(BUILD)/signoff_scripts.failed)"; fi
	@if test -s $(BUILD)/signoff_runs.failed; then echo "sign-off runs failed: $$(cat $(BUILD)/signoff_runs.failed)"; fi
	test ! -s $(BUILD)/signoff_scripts.failed && test ! -s $(BUILD)/signoff_runs.failed

clean:
	rm -rf $(KEYS) $(BUILD)/platform $(BUILD)/synth $(FLOW) $(BUILD)/equivalence $(BUILD)/signoff \
		$(BUILD)/views $(BUILD)/gatesim $(BUILD)/metrics $(BUILD)/platform_broken $(BUILD)/harness
