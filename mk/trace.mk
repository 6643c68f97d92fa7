# Setup path of one input port at each corner, as the block times it and as
# the timing model states it (make arc-trace TRACE_PORT=fab_rd_valid)

TRACE_PORT ?= fab_rd_valid
TRACE_CLOCK ?= fab_clk
# mk/views.mk is read after this file, so its names are used in recipes only.
TRACE_DIR = $(VIEWS)/arc_trace

.PHONY: arc-trace

arc-trace: $(BUILD)/views/done $(BUILD)/views/liberty_check/ports.sdc flow/views/arc_trace.tcl flow/views/corner_libraries.tcl
	mkdir -p $(TRACE_DIR)
	for corner in $(VIEW_CORNERS); do \
		$(call LAYOUT_SCRIPT,flow/views/arc_trace.tcl,arc_trace_$$corner,$(VIEW_VARIABLES) VIEW_CORNER=$$corner \
			TRACE_PORT=$(TRACE_PORT) TRACE_CLOCK=$(TRACE_CLOCK) \
			TRACE_SDC_FILES='$(abspath $(LIBERTY_CHECK)/ports.sdc) $(CURDIR)/constraints/pdec_scan.sdc') \
			> $(TRACE_DIR)/$$corner.txt || exit 1; \
	done
	grep -h '^arc_trace' $(TRACE_DIR)/*.txt
