# Chip harness around the hand-off views, at R0 and MY

include tools/harness.mk

HARNESS := $(BUILD)/harness
HARNESS_VIEWS := $(BUILD)/views
HARNESS_ORIENTATIONS := R0 MY
HARNESS_MODES := func shift
HARNESS_CORNERS := SS FF
HARNESS_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(or $(PYTHON_EXE),python3)
HARNESS_PLAN := harness/plan.txt
HARNESS_LAYOUT_INPUTS := $(HARNESS_PLAN) harness/plan.py harness/netlist.py harness/layout.tcl $(BUILD)/platform/done

# Models of each mode: the functional ones of make views, and the shift ones
# written from the shift constraints (scan_en at 1, every clock at 100 MHz)
HARNESS_LIBERTY = $(HARNESS_VIEWS)/$(TOP)_$(if $(filter shift,$(1)),shift_)$(2).lib
HARNESS_MODELS := $(foreach mode,$(HARNESS_MODES),$(foreach corner,$(HARNESS_CORNERS),$(call HARNESS_LIBERTY,$(mode),$(corner))))

.PHONY: harness harness-broken

# Netlist, placement, ring and route of one case:
# $(call harness_layout,DIR,ABSTRACT,ORIENTATION)
define harness_layout
rm -rf $(1) && mkdir -p $(1)
$(HARNESS_PYTHON) harness/netlist.py --plan $(HARNESS_PLAN) --lef $(2) \
	--verilog $(1)/pdec_harness.v --cells $(1)/cells.txt
$(call harness_script,harness/layout.tcl,$(1)/layout.log,PLATFORM_DIR=$(PLATFORM_DIR) \
	HARNESS_PLAN=$(CURDIR)/$(HARNESS_PLAN) HARNESS_LEF=$(abspath $(2)) HARNESS_ORIENTATION=$(3) \
	HARNESS_NETLIST=$(abspath $(1))/pdec_harness.v HARNESS_CELLS=$(abspath $(1))/cells.txt HARNESS_OUT=$(abspath $(1)))
endef

# Slack of every harness endpoint at one mode and corner:
# $(call harness_timing,DIR,MODE,CORNER,MODEL)
define harness_timing
$(call harness_script,harness/timing.tcl,$(1)/timing_$(2)_$(3).log,PLATFORM_DIR=$(PLATFORM_DIR) \
	HARNESS_MODE=$(2) HARNESS_CORNER=$(3) HARNESS_LIBERTY=$(abspath $(4)) HARNESS_DB=$(abspath $(1))/harness.odb \
	HARNESS_SDC=$(CURDIR)/harness/harness.sdc HARNESS_TIMING_OUT=$(abspath $(1))/timing_$(2)_$(3).txt)
endef

HARNESS_CHECK_LAYOUT = $(HARNESS_PYTHON) harness/check_layout.py --plan $(HARNESS_PLAN) \
	--shapes $(1)/shapes.txt --drc $(1)/drc.rpt --log $(1)/layout.log
HARNESS_CHECK_TIMING = $(HARNESS_PYTHON) harness/check_timing.py --plan $(HARNESS_PLAN) --cells $(1)/cells.txt

$(HARNESS)/R0/layout.done $(HARNESS)/MY/layout.done: $(HARNESS)/%/layout.done: $(HARNESS_VIEWS)/$(TOP).lef $(HARNESS_LAYOUT_INPUTS)
	$(call harness_layout,$(HARNESS)/$*,$(HARNESS_VIEWS)/$(TOP).lef,$*)
	touch $@

# Every check runs at both orientations even when one fails, and any
# failure, or a check that could not run, fails the target.
harness: $(HARNESS)/R0/layout.done $(HARNESS)/MY/layout.done $(HARNESS_MODELS) harness/check_layout.py \
		harness/check_timing.py harness/timing.tcl harness/harness.sdc
	status=0; \
	for orientation in $(HARNESS_ORIENTATIONS); do \
		dir=$(HARNESS)/$$orientation; \
		$(call HARNESS_CHECK_LAYOUT,$$dir) --report $$dir/layout.txt || status=1; \
		tables=; \
		for mode in $(HARNESS_MODES); do \
			for corner in $(HARNESS_CORNERS); do \
				model=$(HARNESS_VIEWS)/$(TOP)_$$corner.lib; \
				if test $$mode = shift; then model=$(HARNESS_VIEWS)/$(TOP)_shift_$$corner.lib; fi; \
				$(call harness_timing,$$dir,$${mode},$${corner},$$model) || status=1; \
				tables="$$tables --table $$mode:$$corner=$$dir/timing_$${mode}_$$corner.txt"; \
			done; \
		done; \
		$(call HARNESS_CHECK_TIMING,$$dir) $$tables --report $$dir/timing.txt || status=1; \
	done; \
	exit $$status

# Each check must fail (exit 1) once on a damaged view: the pin check on an
# abstract with syn_valid moved to the south edge, the track check on one
# with an M7 obstruction on a reserved track, the strap check on one without
# a VDD strap, and the timing check on a slow model whose setup of
# syn_valid is 1,500 ps late and on a fast shift model without mv_ready.
# The layouts are at R0, and the timing reads the R0 harness.
HARNESS_BROKEN := $(HARNESS)/broken

harness-broken: $(HARNESS_VIEWS)/$(TOP).lef $(HARNESS_MODELS) $(HARNESS)/R0/layout.done $(HARNESS_LAYOUT_INPUTS) \
		harness/damage.py harness/check_layout.py harness/check_timing.py harness/timing.tcl harness/harness.sdc
	rm -rf $(HARNESS_BROKEN) && mkdir -p $(HARNESS_BROKEN)
	for damage in pin track strap; do \
		$(HARNESS_PYTHON) harness/damage.py $$damage $(HARNESS_VIEWS)/$(TOP).lef $(HARNESS_BROKEN)/$(TOP)_$$damage.lef || exit 1; \
	done
	$(call harness_layout,$(HARNESS_BROKEN)/pin,$(HARNESS_BROKEN)/$(TOP)_pin.lef,R0)
	status=0; $(call HARNESS_CHECK_LAYOUT,$(HARNESS_BROKEN)/pin) --check pins || status=$$?; test $$status -eq 1
	$(call harness_layout,$(HARNESS_BROKEN)/track,$(HARNESS_BROKEN)/$(TOP)_track.lef,R0)
	status=0; $(call HARNESS_CHECK_LAYOUT,$(HARNESS_BROKEN)/track) --check tracks || status=$$?; test $$status -eq 1
	$(call harness_layout,$(HARNESS_BROKEN)/strap,$(HARNESS_BROKEN)/$(TOP)_strap.lef,R0)
	status=0; $(call HARNESS_CHECK_LAYOUT,$(HARNESS_BROKEN)/strap) --check straps || status=$$?; test $$status -eq 1
	$(HARNESS_PYTHON) scripts/liberty_broken.py shift --pin syn_valid --shift-ps 1500 \
		$(HARNESS_VIEWS)/$(TOP)_SS.lib $(HARNESS_BROKEN)/$(TOP)_SS.lib
	$(HARNESS_PYTHON) scripts/liberty_broken.py remove-pin --pin mv_ready \
		$(HARNESS_VIEWS)/$(TOP)_shift_FF.lib $(HARNESS_BROKEN)/$(TOP)_shift_FF.lib
	mkdir -p $(HARNESS_BROKEN)/timing
	cp $(HARNESS)/R0/harness.odb $(HARNESS)/R0/cells.txt $(HARNESS_BROKEN)/timing/
	$(call harness_timing,$(HARNESS_BROKEN)/timing,func,SS,$(HARNESS_BROKEN)/$(TOP)_SS.lib)
	$(call harness_timing,$(HARNESS_BROKEN)/timing,shift,FF,$(HARNESS_BROKEN)/$(TOP)_shift_FF.lib)
	status=0; $(call HARNESS_CHECK_TIMING,$(HARNESS_BROKEN)/timing) \
		--table func:SS=$(HARNESS_BROKEN)/timing/timing_func_SS.txt || status=$$?; test $$status -eq 1
	status=0; $(call HARNESS_CHECK_TIMING,$(HARNESS_BROKEN)/timing) \
		--table shift:FF=$(HARNESS_BROKEN)/timing/timing_shift_FF.txt || status=$$?; test $$status -eq 1
