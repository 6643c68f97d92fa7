# pdec floorplan and layout hooks, included by config.mk

PDEC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Outline
# Sized at RTL freeze from the synthesized cell area at a 50% starting
# utilization; flow/outline.tcl repeats this arithmetic on a netlist. Cells
# of 7,429.8 um2 and the twelve SRAMs of 10,134.6 um2 need a core of
# 35,129 um2. At 1.5:1 that is 153.0 um tall, taken as 568 rows (153.36 um),
# a multiple of eight rows so that the north SRAM row sits on the M4 track
# grid. The width is then 229.068 um (4,242 sites). The core starts 1.728 um
# from the west edge (32 sites and nine M7 track groups) and 2.16 um from
# the south edge (eight rows and 45 M4 tracks). The die is 0.192n + 0.032 um
# wide, so that the top's reserved M7 tracks stay reserved when the block is
# placed mirrored: n = 1,211 gives 232.544 um. It is 2.16 um taller than the
# core at north and south, 157.68 um in all.
export DIE_AREA = 0 0 232.544 157.68
export CORE_AREA = 1.728 2.16 230.796 155.52

# Macro keep-outs
# Rows stop 1 um beside and 1.08 um (four rows) above and below each SRAM.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08

# Pins
# East and west pins on M4 and M6. North and south pins are placed on M5 and
# moved to the nearest free M7 track before global placement
# (flow/pins_m7.tcl), since only the M7 grid survives a mirrored placement.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 0.5
export PRE_GLOBAL_PLACE_TCL = $(PDEC_FLOW_DIR)/pins_m7.tcl
# Port buffers are set at their pins before detailed placement
# (flow/port_buffers.tcl), so that no long wire stands between a pin and its
# buffer. The spare cells are placed in the same hook (flow/spares.tcl), so
# that the detailed placer legalizes both.
export PRE_DETAIL_PLACE_TCL = $(PDEC_FLOW_DIR)/pre_detail_place.tcl

# Hooks
export PRE_FLOORPLAN_TCL = $(PDEC_FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PDEC_FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS = $(PDEC_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PDEC_FLOW_DIR)/macros.tcl
export PDN_TCL = $(PDEC_FLOW_DIR)/pdn.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PDEC_FLOW_DIR)/scan_stitch.tcl
