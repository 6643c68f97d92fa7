# Tools behind the Makefile's steps: gatesyn synthesizes, laypnr places and
# routes inside OpenROAD-flow-scripts, eqcheck proves equivalence, and Poppy
# runs the gate-level simulations.

NUM_CORES := 4
export NUM_CORES

TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; eqcheck --version)

# Synthesis: $(call synthesize,OUT_DIR,TOP,SDC,SOURCES)
define synthesize
PLATFORM_DIR=$(PLATFORM_DIR) gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) \
	> $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# Reference for equivalence: the RTL with the scan outputs taken off, since
# the RTL only ties them low. The SIMPLE library brings the tie cells that the
# RTL instantiates for the metal revision. $(call reference,OUT,TOP,SOURCES)
define reference
gatesyn ref --top $(2) --threads $(NUM_CORES) --remove-port scan_out \
	--lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	--lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	--lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	--lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	--findings $(1).findings -o $(1) $(3)
endef

# The router in the stock flow, also for the project's own check scripts
# (target run). DONT_USE_CELLS goes on the command line because the platform
# overwrites it. DFFHQx4 has no scan twin, and SLVT flops and latches are
# barred so that sequential cells stay LVT.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
	*DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# The router's own option that lets its tree builder copy clock gates, so
# that each copy hangs from the branch of its registers' neighbours
# (runs/gate_copies.rst). flow/config.mk adds it to the tree's arguments.
LAYOUT_CTS_OPTIONS = -clone_clock_gates

# $(call layout,DESIGN_CONFIG,WORK_HOME,TARGETS)
define layout
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' LAYOUT_CTS_OPTIONS='$(LAYOUT_CTS_OPTIONS)' $(3)
endef

# Equivalence: the placed netlist, written by a script of the router with
# the scan outputs taken off, against the reference. The job runs in the real
# folder, since eqcheck refuses paths through the build link.
# $(call equivalence,DIR,KIT_LIBERTY_DIR)
EQUIVALENCE_INPUTS := tools/eqcheck.yaml tools/eqcheck_netlist.tcl
EQUIVALENCE_NETLIST := tools/eqcheck_netlist.tcl

define equivalence
sed -e 's|@LIBERTY@|$(2)|g' tools/eqcheck.yaml > $(1)/job.yaml
cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
endef

# Simulator: four states, with specify blocks off so that a netlist runs from
# x on the kit's cell models. It exits 1 on $error, $fatal or a failed
# assertion. $(call simulate,LOG,TOP,SOURCES AND PLUSARGS)
define simulate
poppy sim -nospecify --threads $(NUM_CORES) --seed 1 --top $(2) $(3) > $(1) 2>&1
endef
