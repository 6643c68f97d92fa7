# Metal-only ECO of the released base

# The ECO starts from the base that this build has just signed off, once its
# fingerprint matches the released one. Its database is a flow variant of its
# own, so that its final DEF, GDS and report come from the flow's own steps.
ECO := $(BUILD)/eco
ECO_EDITS ?= $(ECO)/edits.json
ECO_FINGERPRINT ?= eco/base.fingerprint
ECO_ROUTE ?= $(ECO)/route
ECO_VARIANT ?= eco
ECO_BASE := $(FLOW)/results/asap7/$(TOP)/base
ECO_RESULTS := $(FLOW)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_VIEWS := $(ECO)/views
ECO_ROUTE_SCRIPTS := flow/eco_route.tcl flow/eco_database.tcl flow/eco_hold.tcl flow/reserved_tracks.tcl \
	scripts/eco_edits.py scripts/eco_splice.py scripts/defnets.py
ECO_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: eco eco-fingerprint eco-fingerprint-check eco-fingerprint-broken eco-route eco-route-check eco-route-check-broken \
	eco-views eco-track-report eco-track-report-broken eco-config eco-config-check eco-signoff

eco: eco-fingerprint-check eco-route eco-route-check eco-route-check-broken eco-views eco-track-report platform-check

# Fingerprint of the released base: make eco-fingerprint writes it, and every
# ECO checks the build's base against it first.
FINGERPRINT = $(ECO_PYTHON) scripts/fingerprint.py $(1) --def $(ECO_BASE)/6_final.def --gds $(ECO_BASE)/6_final.gds \
	--fingerprint $(ECO_FINGERPRINT)

eco-fingerprint: $(FLOW)/final.done
	$(call FINGERPRINT,write)

eco-fingerprint-check: $(FLOW)/final.done
	$(call FINGERPRINT,check)

# The check must read nonzero (exit 1) on a DEF with one line more and on a
# GDS with one coordinate moved, and exit 2 on a GDS cut short. A GDS whose
# library and structure dates alone differ must pass.
ECO_FINGERPRINT_BROKEN := $(ECO)/fingerprint_broken
FINGERPRINT_OF = $(ECO_PYTHON) scripts/fingerprint.py check --def $(1) --gds $(2) --fingerprint $(ECO_FINGERPRINT)

eco-fingerprint-broken: $(FLOW)/final.done scripts/fingerprint_broken.py
	$(ECO_PYTHON) scripts/fingerprint_broken.py --def $(ECO_BASE)/6_final.def --gds $(ECO_BASE)/6_final.gds \
		--out $(ECO_FINGERPRINT_BROKEN)
	status=0; $(call FINGERPRINT_OF,$(ECO_FINGERPRINT_BROKEN)/changed.def,$(ECO_BASE)/6_final.gds) || status=$$?; test $$status -eq 1
	status=0; $(call FINGERPRINT_OF,$(ECO_BASE)/6_final.def,$(ECO_FINGERPRINT_BROKEN)/changed.gds) || status=$$?; test $$status -eq 1
	status=0; $(call FINGERPRINT_OF,$(ECO_BASE)/6_final.def,$(ECO_FINGERPRINT_BROKEN)/cut.gds) || status=$$?; test $$status -eq 2
	$(call FINGERPRINT_OF,$(ECO_BASE)/6_final.def,$(ECO_FINGERPRINT_BROKEN)/redated.gds)
	rm -rf $(ECO_FINGERPRINT_BROKEN)

# One pass of the route session on the base DEF: $(call eco_pass,NAME,EDIT LISTS)
ECO_PASS_VARIABLES = FLOW_VARIANT=$(ECO_VARIANT) ECO_BASE_DEF=$(abspath $(ECO_BASE))/6_final.def \
	ECO_EDITS=$(abspath $(ECO_ROUTE))/$(1)/edits.tsv ECO_TOUCHED=$(abspath $(ECO_ROUTE))/$(1)/touched.txt \
	ECO_DRC_REPORT=$(abspath $(ECO_ROUTE))/$(1)/drc.rpt ECO_ROUTED_DEF=$(abspath $(ECO_ROUTE))/$(1)/routed.def \
	$(if $(ECO_RESERVED_TRACKS),ECO_RESERVED_TRACKS=$(ECO_RESERVED_TRACKS))

define eco_pass
mkdir -p $(ECO_ROUTE)/$(1) $(ECO_RESULTS)
$(ECO_PYTHON) scripts/eco_edits.py $(2) --out $(ECO_ROUTE)/$(1)/edits.tsv
$(call LAYOUT_SCRIPT,flow/eco_route.tcl,eco_route_$(1),$(ECO_PASS_VARIABLES))
grep -h '^eco_' $(FLOW)/logs/asap7/$(TOP)/$(ECO_VARIANT)/eco_route_$(1).log
$(ECO_PYTHON) scripts/eco_splice.py --base $(ECO_BASE)/6_final.def --routed $(ECO_ROUTE)/$(1)/routed.def \
	--touched $(ECO_ROUTE)/$(1)/touched.txt --out $(ECO_ROUTE)/$(1)/eco.def
$(call LAYOUT_SCRIPT,flow/eco_database.tcl,eco_database_$(1),FLOW_VARIANT=$(ECO_VARIANT) ECO_DEF=$(abspath $(ECO_ROUTE))/$(1)/eco.def)
cp $(ECO_BASE)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
endef

# Timing of the changed ends: $(call eco_timing,VARIANT,DB,SDC,NAME,MORE VARIABLES)
define eco_timing
$(call LAYOUT_SCRIPT,flow/eco_hold.tcl,eco_timing_$(4),FLOW_VARIANT=$(1) ECO_TIMING_DB=$(2) ECO_TIMING_SDC=$(3) \
	ECO_TIMING_NAME=$(4) ECO_OUT_DIR=$(abspath $(ECO_ROUTE)) $(5))
grep -h '^eco_' $(FLOW)/logs/asap7/$(TOP)/$(1)/eco_timing_$(4).log
endef

# The route and the hold repair
# The first pass routes the edit list. Changed ends that then miss hold get
# spare delay cells by reconnection, and a second pass routes the edit list
# and those reconnections together, from the base again. The flow's final
# report and GDS follow on the ECO's variant.
eco-route: $(ECO_ROUTE)/done

$(ECO_ROUTE)/pass1/done: $(FLOW)/final.done $(ECO_EDITS) $(ECO_ROUTE_SCRIPTS) | eco-fingerprint-check
	rm -rf $(ECO_ROUTE) $(ECO_RESULTS) $(FLOW)/logs/asap7/$(TOP)/$(ECO_VARIANT) $(FLOW)/reports/asap7/$(TOP)/$(ECO_VARIANT)
	$(call eco_pass,pass1,$(ECO_EDITS))
	$(call eco_timing,$(ECO_VARIANT),6_1_fill.odb,6_1_fill.sdc,pass1,\
		ECO_TOUCHED=$(abspath $(ECO_ROUTE))/pass1/touched.txt ECO_HOLD_EDITS=$(abspath $(ECO_ROUTE))/hold_edits.json)
	touch $@

$(ECO_ROUTE)/pass2/done: $(ECO_ROUTE)/pass1/done
	$(call eco_pass,pass2,$(ECO_EDITS) $(ECO_ROUTE)/hold_edits.json)
	$(call eco_timing,$(ECO_VARIANT),6_1_fill.odb,6_1_fill.sdc,pass2,ECO_TOUCHED=$(abspath $(ECO_ROUTE))/pass2/touched.txt)
	touch $@

$(ECO_ROUTE)/done: $(ECO_ROUTE)/pass1/done
	test -s $(ECO_ROUTE)/hold_edits.json
	if grep -q '"inst"' $(ECO_ROUTE)/hold_edits.json; then \
		$(MAKE) --no-print-directory $(ECO_ROUTE)/pass2/done && ln -sfn pass2 $(ECO_ROUTE)/final; \
	else \
		ln -sfn pass1 $(ECO_ROUTE)/final; \
	fi
	$(call eco_timing,base,6_final.odb,6_final.sdc,base,ECO_ENDS_IN=$(abspath $(ECO_ROUTE))/$$(readlink $(ECO_ROUTE)/final)_ends.tsv)
	$(call LAYOUT_STEP,FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds)
	touch $@

# Every net whose wiring or pins differ from the base must be on the ECO's
# list of touched nets, and no clock net may differ at all.
ECO_ROUTE_CHECK = $(ECO_PYTHON) scripts/eco_route_check.py --base $(ECO_BASE)/6_final.def --touched $(ECO_ROUTE)/final/touched.txt

eco-route-check: $(ECO_ROUTE)/done
	$(ECO_ROUTE_CHECK) --eco $(ECO_RESULTS)/6_final.def

# The check must read nonzero (exit 1) on an ECO DEF with one wire of an
# untouched signal net moved and on one with a clock net's wire moved, and
# exit 2 on one cut short.
eco-route-check-broken: $(ECO_ROUTE)/done scripts/eco_route_broken.py
	mkdir -p $(ECO_ROUTE)/broken
	$(ECO_PYTHON) scripts/eco_route_broken.py --def $(ECO_RESULTS)/6_final.def \
		--touched $(ECO_ROUTE)/final/touched.txt --out $(ECO_ROUTE)/broken
	status=0; $(ECO_ROUTE_CHECK) --eco $(ECO_ROUTE)/broken/signal.def > $(ECO_ROUTE)/broken/signal.txt || status=$$?; test $$status -eq 1
	grep -q 'was rerouted but is not on the touched list' $(ECO_ROUTE)/broken/signal.txt
	status=0; $(ECO_ROUTE_CHECK) --eco $(ECO_ROUTE)/broken/clock.def > $(ECO_ROUTE)/broken/clock.txt || status=$$?; test $$status -eq 1
	grep -q '^  clock net .* changed (wiring)' $(ECO_ROUTE)/broken/clock.txt
	status=0; $(ECO_ROUTE_CHECK) --eco $(ECO_ROUTE)/broken/cut.def || status=$$?; test $$status -eq 2

# Views of the ECO, by the base's own rules on the ECO's variant
eco-views: $(ECO)/views.done

$(ECO)/views.done: $(ECO_ROUTE)/done
	rm -rf $(ECO_VIEWS)
	$(MAKE) --no-print-directory -j 3 -o $(FLOW)/final.done views FLOW_VARIANT=$(ECO_VARIANT) \
		RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS)
	touch $@

eco-track-report: $(ECO)/views.done
	$(TRACK_REPORT) --gds $(ECO_VIEWS)/$(TOP).gds --lef $(ECO_VIEWS)/$(TOP).lef

# An ECO routed without the reserved-track blockages must fail the report
# (exit 1) on its GDS. Its edit list (eco/track_broken_edits.json) runs seven
# long connections north and south between spare cells, whose names hold from
# one base to the next, for which the router takes M7, and lands on reserved
# tracks when they are open.
ECO_OPEN_VARIANT := eco_open

eco-track-report-broken: $(FLOW)/final.done
	$(MAKE) --no-print-directory eco-route ECO_VARIANT=$(ECO_OPEN_VARIANT) ECO_ROUTE=$(ECO)/route_open \
		ECO_EDITS=eco/track_broken_edits.json ECO_RESERVED_TRACKS=0
	status=0; $(TRACK_REPORT) --gds $(FLOW)/results/asap7/$(TOP)/$(ECO_OPEN_VARIANT)/6_final.gds || status=$$?; test $$status -eq 1

# Sign-off of the ECO
# eco/pdec_eco.toml is written from signoff/pdec.toml by make eco-config, and
# a sign-off run stops while the committed copy is stale.
ECO_SIGNOFF_CONFIG := eco/$(TOP)_eco.toml
ECO_SIGNOFF_GRADE = -D clk_period_ps=$(CLK_PERIOD_PS) -D design=$(ECO)/design.json

eco-config:
	$(ECO_PYTHON) scripts/eco_signoff_config.py signoff/$(TOP).toml --out $(ECO_SIGNOFF_CONFIG)

eco-config-check:
	mkdir -p $(ECO)
	$(ECO_PYTHON) scripts/eco_signoff_config.py signoff/$(TOP).toml --out $(ECO)/$(TOP)_eco.toml
	@cmp -s $(ECO)/$(TOP)_eco.toml $(ECO_SIGNOFF_CONFIG) || \
		{ echo "$(ECO_SIGNOFF_CONFIG) is stale: run make eco-config"; exit 1; }

eco-signoff: $(ECO_ROUTE)/done eco-config-check
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_GRADE) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eco
