# pdec layout settings for OpenROAD-flow-scripts, by stage

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build

export DESIGN_NAME = pdec
export PLATFORM = asap7
export PLATFORM_DIR = $(BUILD_DIR)/platform/asap7_7m

# Libraries
# Flops and clock buffers come from the first threshold named (LVT).
export ASAP7_USE_VT = LVT SLVT
# Steps that read one corner read the slow one.
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
# The SRAMs have a typical view only, which serves both corners under the
# 10% derate that the constraints put on them.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The netlist comes from the project's own synthesis step. The layout reads
# both constraint files from the start, since the scan ports are in the RTL.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/pdec.v
export SDC_FILE = $(BUILD_DIR)/flow/pdec.sdc

# Floorplan: die, core, macros, grid, pins and scan flops
FLOORPLAN_MK ?= $(PROJECT_DIR)/flow/floorplan.mk
include $(FLOORPLAN_MK)

# Routing layers
# M7 is the top layer of the derived platform, and the platform pins it.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spare cells: clusters of 16 for 1.5% of the functional cells, every
# register within SPARE_REACH um of one, each kept SPARE_MARGIN um clear of
# SRAM halos, channels and the south SRAM row's band (flow/spares.tcl,
# doc/plan.rst).
# The flow hands MACRO_ROWS_HALO_X and _Y to the floorplan alone, so the
# spares read them under names of their own.
export SPARE_SHARE = 1.5
export SPARE_REACH = 25
export SPARE_MARGIN = 2
export SPARE_BAND_SIDE = 10
export SPARE_HALO_X = $(MACRO_ROWS_HALO_X)
export SPARE_HALO_Y = $(MACRO_ROWS_HALO_Y)
# Tie cells of the metal revision in the RTL, each given a spare TIEHI
export METAL_REVISION_BITS = 4

# Timing repair, in ps
# The flow repairs the slow and the fast corner in one session. Setup aims
# 20 ps past zero. Hold is repaired once, after the tree, on the placement
# estimate, which read at most 10.2 ps more hold slack than sign-off's FF
# corner on any end of route-8 that repair works on (runs/hold_growth.rst),
# so it aims 12 ps past zero.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 12
# clk paths take the delay cells only where this much setup slack stays
# (flow/hold_repair.tcl), since a delay cell costs 50 to 100 ps at SS: 8% of
# the core period (CLK_PERIOD_PS), 100 ps at 1250 ps.
ifeq ($(strip $(CLK_PERIOD_PS)),)
$(error CLK_PERIOD_PS, the core clock period in ps, is not set)
endif
export CORE_DELAY_SETUP_MARGIN = $(shell echo $$(( $(CLK_PERIOD_PS) * 8 / 100 )))

# Clock tree
# Port budgets count from the mean arrival at the registers, which exists
# only once the tree is built, so repair waits for the constraints to be
# read again after the tree (flow/post_cts.tcl). SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)
# Clock buffers are LVT, like the flops.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The tree builder may copy clock gates, so that each copy is fed from the
# branch that clocks its registers' neighbours (flow/pre_cts.tcl). The option
# that allows it comes from tools/tools.mk.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {$(CTS_BUF_LIST)} $(LAYOUT_CTS_OPTIONS)
# The SRAM clock pins leave the tree builder and join the register tree
# after it (flow/pre_cts.tcl, flow/post_cts.tcl).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
# An SRAM clock fed 120 ps (SS) ahead of its nearest leaf meets the SRAMs'
# input hold and leaves the reads room for theirs (runs/hold_growth.rst). At
# 900 MHz a 100 ps lead left 251 delay cells on SRAM inputs and 120 ps left 7
# (runs/speed_grade.rst).
export SRAM_CLOCK_LEAD = 120
# Paths that end on a scan input aim for 5 ps of hold only
# (flow/hold_repair.tcl), since the full margin put a buffer on nearly every
# chain link.
export SHIFT_HOLD_SLACK_MARGIN = 5

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl

# Detailed route
# A hold ECO on the extracted layout gives delay cells to the ends that the
# estimate left short of HOLD_ECO_MARGIN (flow/hold_eco.tcl, in ps). Its own
# extraction read a scan input 3.3 ps better than sign-off did at FF, so the
# margin is 6 ps.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/hold_eco.tcl
export HOLD_ECO_MARGIN = 6
# Paths from input ports read up to 6 ps less at sign-off's FF corner than
# in the ECO's extraction (runs/spares.rst), so they aim for 12 ps.
export HOLD_ECO_PORT_MARGIN = 12
export HOLD_ECO_SETUP_ROOM = 20
