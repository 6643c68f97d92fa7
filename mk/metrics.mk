# Size reports of the routed layout

# Standard-cell LEFs of the derived platform, and the SRAM LEFs that the
# layout settings name
SIZE_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_*.lef) \
	$(addprefix $(PLATFORM_DIR)/lef/,$(shell grep -o '[[:alnum:]_]*\.lef' flow/config.mk))

.PHONY: size-report

size-report: $(FLOW)/final.done
	@mkdir -p $(BUILD)/metrics
	python3 scripts/size_report.py --placed-def $(FLOW)/3_place.def --final-def $(RESULTS)/6_final.def \
		--netlist $(BUILD)/synth/$(TOP).v --floorplan $(FLOORPLAN_MK) --lef $(SIZE_LEFS) \
		| tee $(BUILD)/metrics/size_report.txt

# Hold margin against sign-off: the flow's estimate of every end at the fast
# corner beside sign-off's FF hold of a whole run (SIGNOFF_RUN)
SIGNOFF_RUN ?= $(BUILD)/signoff/full

.PHONY: hold-spread

hold-spread: $(FLOW)/final.done
	@mkdir -p $(BUILD)/metrics
	$(call LAYOUT_SCRIPT,scripts/hold_estimate.tcl,x_hold_estimate,HOLD_ESTIMATE_FILE=$(BUILD_DIR)/metrics/hold_estimate.tsv)
	python3 scripts/hold_spread.py $(BUILD)/metrics/hold_estimate.tsv $(SIGNOFF_RUN) $(RESULTS)/6_final.def \
		| tee $(BUILD)/metrics/hold_spread.txt

# Spare clusters of the routed layout: place and kinds of each, reach to the
# registers, and the spare tie beside each metal revision cell. The broken
# run takes the first partner out of a copy of the DEF and must fail.
METAL_REVISION_BITS := $(shell sed -n 's/^export METAL_REVISION_BITS *= *//p' flow/config.mk)
SRAM_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,$(shell grep -o '[[:alnum:]_]*\.lef' flow/config.mk))

.PHONY: spare-map spare-map-broken

spare-map: $(FLOW)/final.done
	@mkdir -p $(BUILD)/metrics
	python3 scripts/spare_map.py $(RESULTS)/6_final.def $(METAL_REVISION_BITS) $(SRAM_LEFS) \
		| tee $(BUILD)/metrics/spare_map.txt

spare-map-broken: spare-map
	@test -n "$(METAL_REVISION_BITS)" && test "$(METAL_REVISION_BITS)" -gt 0 || \
		{ echo "METAL_REVISION_BITS is not set in flow/config.mk"; exit 1; }
	grep -v ' spare_metal_revision_0_tiehi ' $(RESULTS)/6_final.def > $(BUILD)/metrics/spare_map_broken.def
	! python3 scripts/spare_map.py $(BUILD)/metrics/spare_map_broken.def $(METAL_REVISION_BITS) $(SRAM_LEFS) \
		> $(BUILD)/metrics/spare_map_broken.txt
	grep '^metal_revision_0 MISS' $(BUILD)/metrics/spare_map_broken.txt
