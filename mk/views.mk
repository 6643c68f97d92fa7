# Hand-off views of the routed block and the reserved-track report

VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(or $(PYTHON_EXE),python3)
VIEW_VARIABLES = LOG_DIR=$(BUILD_DIR)/views/logs VIEW_DIR=$(BUILD_DIR)/views

VIEW_CORNER_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef $(VIEWS)/$(TOP)_$(corner).lib)
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .v .sdc .lef) $(VIEW_CORNER_FILES)

.PHONY: views track-report track-report-broken

views: $(VIEWS)/done

$(VIEWS)/done: $(VIEW_FILES)
	touch $@

# Layout and netlist as the flow wrote them
$(VIEWS)/$(TOP).gds: $(FLOW)/final.done
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $@

$(VIEWS)/$(TOP).v: $(FLOW)/final.done
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.v $@

# Constraints for the timing views
# write_timing_model adds the clock port's driving cell to every arc, so the
# views read the functional constraints without set_driving_cell.
$(VIEWS)/no_driving_cell.sdc: constraints/pdec.sdc
	mkdir -p $(VIEWS)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

# SPEF and Liberty, one session a corner
$(VIEW_CORNER_FILES) &: $(FLOW)/final.done $(VIEWS)/no_driving_cell.sdc constraints/pdec_scan.sdc flow/views/corner.tcl
	for corner in $(VIEW_CORNERS); do \
		$(call LAYOUT_SCRIPT,flow/views/corner.tcl,corner_$$corner,$(VIEW_VARIABLES) VIEW_CORNER=$$corner \
			VIEW_SDC_FILES='$(abspath $(VIEWS)/no_driving_cell.sdc) $(CURDIR)/constraints/pdec_scan.sdc') || exit 1; \
	done
	for file in $(VIEW_CORNER_FILES); do test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done

# Functional constraints, resolved against the routed clock tree
$(VIEWS)/$(TOP).sdc: $(VIEWS)/$(TOP)_SS.spef $(SDC_FILES) flow/views/sdc.tcl
	$(call LAYOUT_SCRIPT,flow/views/sdc.tcl,sdc,$(VIEW_VARIABLES) VIEW_SDC_FILES='$(addprefix $(CURDIR)/,$(SDC_FILES))')
	test -s $@

# Abstract
$(VIEWS)/$(TOP).lef: $(FLOW)/final.done flow/views/abstract.tcl
	mkdir -p $(VIEWS)
	$(call LAYOUT_SCRIPT,flow/views/abstract.tcl,abstract,$(VIEW_VARIABLES))
	test -s $@

# Reserved tracks and the layers above M7
# The layer numbers come from the kit's nine-layer map, since the derived
# platform no longer names M8, M9, V7 and V8.
TRACK_REPORT = $(VIEW_PYTHON) scripts/track_report.py --layer-map $(KIT)/KLayout/asap7.lyt

track-report: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef
	$(TRACK_REPORT) --gds $(VIEWS)/$(TOP).gds --lef $(VIEWS)/$(TOP).lef

# The report must read nonzero (exit 1) on a GDS with one M8 shape and one M7
# shape on a reserved track, on an abstract with a full-width M7 obstruction
# and on one 64 nm wider than the die, where only the mirrored count rises. It
# must exit 2 on a truncated abstract.
track-report-broken: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef
	mkdir -p $(VIEWS)/broken
	$(VIEW_PYTHON) scripts/track_broken.py --layer-map $(KIT)/KLayout/asap7.lyt \
		--gds $(VIEWS)/$(TOP).gds --lef $(VIEWS)/$(TOP).lef --out $(VIEWS)/broken
	status=0; $(TRACK_REPORT) --gds $(VIEWS)/broken/$(TOP).gds || status=$$?; test $$status -eq 1
	status=0; $(TRACK_REPORT) --lef $(VIEWS)/broken/$(TOP).lef || status=$$?; test $$status -eq 1
	status=0; $(TRACK_REPORT) --lef $(VIEWS)/broken/$(TOP)_widened.lef || status=$$?; test $$status -eq 1
	status=0; $(TRACK_REPORT) --lef $(VIEWS)/broken/$(TOP)_truncated.lef || status=$$?; test $$status -eq 2
