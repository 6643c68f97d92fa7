# Hand-off views of the routed block and the reserved-track report

VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(or $(PYTHON_EXE),python3)
VIEW_VARIABLES = LOG_DIR=$(abspath $(VIEWS))/logs VIEW_DIR=$(abspath $(VIEWS))

VIEW_CORNER_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef $(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SHIFT_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_shift_$(corner).lib)
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .v .sdc _shift.sdc .lef) $(VIEW_CORNER_FILES) $(VIEW_SHIFT_FILES)

# Timing model of a mode and corner: $(call VIEW_MODEL,MODE,CORNER)
VIEW_MODEL = $(VIEWS)/$(TOP)$(if $(filter shift,$(1)),_shift)_$(2).lib

.PHONY: views track-report track-report-broken liberty-check liberty-check-broken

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
# Corners are targets of their own, so that make -j writes them side by side.
$(VIEWS)/$(TOP)_%.spef $(VIEWS)/$(TOP)_%.lib &: $(FLOW)/final.done $(VIEWS)/no_driving_cell.sdc constraints/pdec_scan.sdc flow/views/corner.tcl flow/views/corner_libraries.tcl
	$(call LAYOUT_SCRIPT,flow/views/corner.tcl,corner_$*,$(VIEW_VARIABLES) VIEW_CORNER=$* VIEW_MODE=func \
		VIEW_SDC_FILES='$(abspath $(VIEWS)/no_driving_cell.sdc) $(CURDIR)/constraints/pdec_scan.sdc')
	test -s $(VIEWS)/$(TOP)_$*.spef && test -s $(VIEWS)/$(TOP)_$*.lib

# Shift-mode Liberty on the same parasitics, one session a corner
# The chip top times scan shift at 100 MHz through these models. Each must
# hold the setup and hold of every scan input and the clock-to-output of
# every scan output, which the Liberty check requires.
$(VIEWS)/$(TOP)_shift_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEWS)/no_driving_cell.sdc constraints/pdec_scan.sdc flow/views/corner.tcl flow/views/corner_libraries.tcl
	$(call LAYOUT_SCRIPT,flow/views/corner.tcl,shift_$*,$(VIEW_VARIABLES) VIEW_CORNER=$* VIEW_MODE=shift \
		VIEW_SDC_FILES='$(abspath $(VIEWS)/no_driving_cell.sdc) $(CURDIR)/constraints/pdec_scan.sdc')
	test -s $@

# Constraints of both modes, resolved against the routed clock tree: pdec.sdc
# for the functional mode and pdec_shift.sdc for scan shift
VIEW_SDC = $(call LAYOUT_SCRIPT,flow/views/sdc.tcl,sdc_$(1),$(VIEW_VARIABLES) VIEW_MODE=$(1) \
	VIEW_SDC_OUT=$(abspath $(2)) VIEW_SDC_FILES='$(addprefix $(CURDIR)/,$(SDC_FILES))')

$(VIEWS)/$(TOP).sdc: $(VIEWS)/$(TOP)_SS.spef $(SDC_FILES) flow/views/sdc.tcl
	$(call VIEW_SDC,func,$@)
	grep -q 'set_case_analysis 0 \[get_ports {scan_en}\]' $@

$(VIEWS)/$(TOP)_shift.sdc: $(VIEWS)/$(TOP)_SS.spef $(SDC_FILES) flow/views/sdc.tcl
	$(call VIEW_SDC,shift,$@)
	grep -q 'set_case_analysis 1 \[get_ports {scan_en}\]' $@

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

# Liberty views against the block's own port timing
# Each mode and corner is timed in a session of its own from the same
# constraints as its view, less the max delay bounds on the reset pins: the
# model counts their recovery arcs from the clocks, where those bounds drop
# the latency. Each session times three points of port conditions (see
# flow/views/port_timing.tcl), the second of them the port environment of
# the constraints, which a session of each corner measures first. The
# models' late port delays stood up to 1.4 ps above static timing at SS on
# the first layout checked, hence 2 ps.
LIBERTY_CHECK := $(VIEWS)/liberty_check
LIBERTY_TOLERANCE_PS := 2
LIBERTY_MODES := func shift
PORT_TIMING = $(LIBERTY_CHECK)/port_timing_$(1)_$(2).tsv
PORT_CONDITIONS = $(LIBERTY_CHECK)/port_conditions_$(1)_$(2).tsv
PORT_TIMING_FILES := $(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(call PORT_TIMING,$(mode),$(corner)) $(call PORT_CONDITIONS,$(mode),$(corner))))

$(LIBERTY_CHECK)/ports.sdc: $(VIEWS)/no_driving_cell.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_max_delay.*-from \[get_ports/d' $< > $@
	@if grep -n 'set_max_delay.*get_ports' $@; then echo "$@ still bounds a port"; exit 1; fi
	@cmp -s $< $@ && { echo "$< has no port bounds to take off"; exit 1; } || true

$(LIBERTY_CHECK)/environment_%.tsv: $(VIEWS)/$(TOP)_%.spef $(SDC_FILES) flow/views/port_environment.tcl flow/views/corner_libraries.tcl
	mkdir -p $(LIBERTY_CHECK)
	$(call LAYOUT_SCRIPT,flow/views/port_environment.tcl,port_environment_$*,$(VIEW_VARIABLES) VIEW_CORNER=$* \
		PORT_ENVIRONMENT_OUT=$(abspath $@) PORT_ENVIRONMENT_SDC_FILES='$(addprefix $(CURDIR)/,$(SDC_FILES))')

# One session a mode and corner: $(call port_timing_rule,MODE,CORNER)
define port_timing_rule
$(call PORT_TIMING,$(1),$(2)) $(call PORT_CONDITIONS,$(1),$(2)) &: $(VIEWS)/$(TOP)_$(2).spef \
		$(LIBERTY_CHECK)/environment_$(2).tsv $(LIBERTY_CHECK)/ports.sdc constraints/pdec_scan.sdc flow/views/port_timing.tcl flow/views/corner_libraries.tcl
	$$(call LAYOUT_SCRIPT,flow/views/port_timing.tcl,port_timing_$(1)_$(2),$$(VIEW_VARIABLES) VIEW_CORNER=$(2) \
		PORT_TIMING_MODE=$(1) PORT_ENVIRONMENT=$$(abspath $(LIBERTY_CHECK))/environment_$(2).tsv \
		PORT_TIMING_OUT=$$(abspath $(call PORT_TIMING,$(1),$(2))) \
		PORT_CONDITIONS_OUT=$$(abspath $(call PORT_CONDITIONS,$(1),$(2))) \
		PORT_TIMING_SDC_FILES='$$(abspath $(LIBERTY_CHECK)/ports.sdc) $$(CURDIR)/constraints/pdec_scan.sdc')
endef
$(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call port_timing_rule,$(mode),$(corner)))))

LIBERTY_CHECK_FILES := $(PORT_TIMING_FILES) $(VIEW_CORNER_FILES) $(VIEW_SHIFT_FILES) $(VIEWS)/$(TOP).lef \
	scripts/liberty_check.py scripts/liberty.py
LIBERTY_COMPARE = $(VIEW_PYTHON) scripts/liberty_check.py --tolerance $(LIBERTY_TOLERANCE_PS) --lef $(VIEWS)/$(TOP).lef \
	--require scan_in=setup,hold --require scan_out=clock_to_output_max,clock_to_output_min
# $(call LIBERTY_VIEW,MODE,CORNER,LIB)
LIBERTY_VIEW = --view $(1) $(2) $(3) $(call PORT_TIMING,$(1),$(2)) $(call PORT_CONDITIONS,$(1),$(2))

liberty-check: $(LIBERTY_CHECK_FILES)
	$(LIBERTY_COMPARE) --report $(LIBERTY_CHECK)/report.txt \
		$(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(VIEW_CORNERS),$(call LIBERTY_VIEW,$(mode),$(corner),$(call VIEW_MODEL,$(mode),$(corner)))))

# The check must read nonzero (exit 1) on a slow view whose setup of
# syn_valid is 25 ps late, on a typical view without mv_ready, on a slow view
# with one entry of the clock-to-output of syn_ready 25 ps late, which only
# the port environment reads, and on a slow shift view whose setup of
# scan_in[0] is 25 ps late. It must exit 2 on a fast view cut short. Each
# damaged view's own failure is looked for in its report, since an open miss
# of the real views fails them too.
LIBERTY_BROKEN := $(LIBERTY_CHECK)/broken
LIBERTY_DAMAGE = $(VIEW_PYTHON) scripts/liberty_broken.py

liberty-check-broken: $(LIBERTY_CHECK_FILES) scripts/liberty_broken.py
	mkdir -p $(LIBERTY_BROKEN)
	$(LIBERTY_DAMAGE) shift $(VIEWS)/$(TOP)_SS.lib $(LIBERTY_BROKEN)/$(TOP)_SS.lib
	$(LIBERTY_DAMAGE) remove-pin --pin mv_ready $(VIEWS)/$(TOP)_TT.lib $(LIBERTY_BROKEN)/$(TOP)_TT.lib
	$(LIBERTY_DAMAGE) cut $(VIEWS)/$(TOP)_FF.lib $(LIBERTY_BROKEN)/$(TOP)_FF.lib
	$(LIBERTY_DAMAGE) entry --pin syn_ready --related clk --conditions $(call PORT_CONDITIONS,func,SS) \
		$(VIEWS)/$(TOP)_SS.lib $(LIBERTY_BROKEN)/$(TOP)_entry_SS.lib
	$(LIBERTY_DAMAGE) shift --pin 'scan_in[0]' $(VIEWS)/$(TOP)_shift_SS.lib $(LIBERTY_BROKEN)/$(TOP)_shift_SS.lib
	status=0; $(LIBERTY_COMPARE) --report $(LIBERTY_BROKEN)/report_SS.txt \
		$(call LIBERTY_VIEW,func,SS,$(LIBERTY_BROKEN)/$(TOP)_SS.lib) || status=$$?; test $$status -eq 1
	grep -q 'func SS ideal syn_valid clk setup rise: differs by +25' $(LIBERTY_BROKEN)/report_SS.txt
	status=0; $(LIBERTY_COMPARE) --report $(LIBERTY_BROKEN)/report_TT.txt \
		$(call LIBERTY_VIEW,func,TT,$(LIBERTY_BROKEN)/$(TOP)_TT.lib) || status=$$?; test $$status -eq 1
	grep -q 'func TT mv_ready: port missing from the model' $(LIBERTY_BROKEN)/report_TT.txt
	status=0; $(LIBERTY_COMPARE) --report $(LIBERTY_BROKEN)/report_FF.txt \
		$(call LIBERTY_VIEW,func,FF,$(LIBERTY_BROKEN)/$(TOP)_FF.lib) || status=$$?; test $$status -eq 2
	status=0; $(LIBERTY_COMPARE) --report $(LIBERTY_BROKEN)/report_entry_SS.txt \
		$(call LIBERTY_VIEW,func,SS,$(LIBERTY_BROKEN)/$(TOP)_entry_SS.lib) || status=$$?; test $$status -eq 1
	grep -q 'func SS environment syn_ready clk clock_to_output_max rise: differs' $(LIBERTY_BROKEN)/report_entry_SS.txt
	! grep -q 'func SS ideal syn_ready clk clock_to_output_max rise' $(LIBERTY_BROKEN)/report_entry_SS.txt
	status=0; $(LIBERTY_COMPARE) --report $(LIBERTY_BROKEN)/report_shift_SS.txt \
		$(call LIBERTY_VIEW,shift,SS,$(LIBERTY_BROKEN)/$(TOP)_shift_SS.lib) || status=$$?; test $$status -eq 1
	grep -q 'shift SS ideal scan_in\[0\] clk setup rise: differs by +25' $(LIBERTY_BROKEN)/report_shift_SS.txt
