# Sign-off of the metal-only ECO. Written by scripts/eco_signoff_config.py
# from signoff/pdec.toml (make eco-config): the same limits, corners, modes
# and entries, with the ECO's netlist, layout and design file, and the base
# frozen.
include = ["signoff/pdec.limits.toml", "signoff/pdec_power.toml"]
design = "$design"

# The speed grade. make passes both: the core clock period in ps, which the
# modes hand to the constraints, and the design file whose clk period_ns and
# target_ns follow it (written by scripts/grade_design.py). The defaults are
# the committed design file's grade.
[vars]
clk_period_ps = "1111"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/pdec.v"
def = "build/flow/results/asap7/pdec/eco/6_final.def"
gds = "build/flow/results/asap7/pdec/eco/6_final.gds"

# the seven-layer platform that the flow derives from the kit
[platform]
lef = ["build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# Extraction reads the derived rules: the kit's nine-layer rules index their
# tables by layer count and read 5.8% low on the seven-layer stack.
[[corner]]
name = "SS"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pdec.sdc", "constraints/pdec_scan.sdc"]
vars = { CLK_PERIOD_PS = "$clk_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/pdec.sdc", "constraints/pdec_scan.sdc"]
vars = { CLK_PERIOD_PS = "$clk_period_ps" }

# macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# The metal revision's tie cells take the project's own model in every
# simulation, in place of the one made from Liberty.
[sim]
models = ["rtl/models/pdec_tie_cells.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_read_fifo.core_gray", "u_read_fifo.fab_gray", "u_read_fifo.fab_state", "u_read_fifo.g_read_stream.core_open", "u_read_fifo.request", "u_regport.request_q", "u_regs.ack_q", "u_write_fifo.core_gray", "u_write_fifo.fab_gray", "u_write_fifo.fab_state", "u_write_fifo.request"]
reason = "Gray-coded FIFO pointers, the FIFO halves' reset handshake and the register port's request and acknowledge, each through a two-stage pdec_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.reset_sync_stage1", "u_core_reset.reset_sync_stage2", "u_core_reset_in_fab.reset_sync_stage1", "u_core_reset_in_fab.reset_sync_stage2", "u_core_reset_in_rp.reset_sync_stage1", "u_core_reset_in_rp.reset_sync_stage2"]
reason = "the core reset pin, asserted asynchronously and released through a reset synchronizer in each domain that sees it"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.reset_sync_stage1", "u_fab_reset.reset_sync_stage2", "u_fab_reset_in_core.reset_sync_stage1", "u_fab_reset_in_core.reset_sync_stage2"]
reason = "the fabric reset pin, released through reset synchronizers in fab_clk and clk"

[[crossing]]
scheme = "reset"
from = ["rp_rst_n"]
to = ["u_rp_reset.reset_sync_stage1", "u_rp_reset.reset_sync_stage2"]
reason = "the register-port reset pin, released through a reset synchronizer in rp_clk"

[[crossing]]
scheme = "qualified"
from = ["u_write_fifo.g_write_stream.g_storage[*].entry_word", "u_read_fifo.g_read_stream.g_storage[*].entry_word"]
reason = "FIFO entries, read only once the synchronized Gray write pointer shows them written and held until the synchronized read pointer frees them"

[[crossing]]
scheme = "qualified"
from = ["u_regport.write_q", "u_regport.addr_q", "u_regport.wdata_q", "u_regs.rdata_q"]
reason = "register-port request fields held stable while the synchronized request is high, and read data held while the synchronized acknowledge is high"

# Outputs and inputs that the specification leaves constant or unused
[[allow]]
what = "constant_output"
names = ["bs_data[3]", "bs_data[7]", "bs_data[11]", "bs_data[15]", "bs_data[19]", "bs_data[23]", "bs_data[27]", "bs_data[31]", "bs_data[35]", "bs_data[39]", "bs_data[43]", "bs_data[47]", "bs_data[51]", "bs_data[55]", "bs_data[59]", "bs_data[63]"]
reason = "a strength is 0 to 4 (ITU-T H.264, clause 8.7.2.1), so bit 3 of each 4-bit field of a strength beat is always 0 (doc/interface.rst, Strength beats)"

[[allow]]
what = "unread_input"
names = ["rp_wdata[6]", "rp_wdata[7]", "rp_wdata[8]", "rp_wdata[9]", "rp_wdata[10]", "rp_wdata[11]", "rp_wdata[12]", "rp_wdata[13]", "rp_wdata[14]", "rp_wdata[15]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]", "scan_mode"]
reason = "no register defines rp_wdata bits 6 to 15 and 27 to 31 (doc/interface.rst, Registers); scan_mode only names the mode to the chip's test controller, since the scan flops and clock gates need scan_en alone"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# DR-1 and DR-9 at 2 and 4 strength lanes; the default build has 8
[[extra_bench]]
top = "pdec_tb"
files = ["model/pdec_model.sv", "tb/pdec_tb_pkg.sv", "tb/pdec_tb.sv"]
defines = ["PDEC_BS_LANES=2"]
plusargs = ["+test=context +seed=1", "+test=backpressure +seed=1"]

[[extra_bench]]
top = "pdec_tb"
files = ["model/pdec_model.sv", "tb/pdec_tb_pkg.sv", "tb/pdec_tb.sv"]
defines = ["PDEC_BS_LANES=4"]
plusargs = ["+test=context +seed=1", "+test=backpressure +seed=1"]

# Port budgets that the specification's limits leave open: the scan ports,
# at 40% of their clock's period in functional mode as constraints/pdec_scan.sdc
# sets them, and the functional ports in shift mode, which keep their
# functional budgets.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["syn_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["mv_*", "ipm_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["bs_*"]
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["fab_*"]
modes = ["shift"]
input_ns = [0.0, 0.915]
output_ns = [0.0, 0.915]

[[timing.port]]
name = ["rp_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The released base: a metal-only change keeps its cells and fill in place,
# its ports and pins, their order along each edge, and the outline.
[frozen]
start = "build/flow/results/asap7/pdec/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
