# pdec constraints by mode (times in ps, loads in fF)

# Sign-off names the mode (func or shift). Synthesis and the layout flow
# name none and get the functional clocks with the scan controls free.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# The speed grade: the functional core clock period in ps, from the
# environment (the make variable CLK_PERIOD_PS, or the sign-off
# configuration's mode variables). The crossing and reset bounds below
# follow it in every mode.
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "pdec.sdc: CLK_PERIOD_PS (the core clock period in ps) is not set"
}
set core_period $::env(CLK_PERIOD_PS)
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "pdec.sdc: CLK_PERIOD_PS must be a period in ps, not '$core_period'"
}

switch $mode {
    func -
    flow {
        set clk_period $core_period
        set fab_clk_period 1666.67
        set rp_clk_period 10000.0
    }
    shift {
        set clk_period 10000.0
        set fab_clk_period 10000.0
        set rp_clk_period 10000.0
    }
    default {
        error "pdec.sdc: unknown mode $mode"
    }
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name fab_clk -period $fab_clk_period [get_ports fab_clk]
create_clock -name rp_clk -period $rp_clk_period [get_ports rp_clk]

set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 50 [get_clocks fab_clk]
set_clock_uncertainty -setup 300 [get_clocks rp_clk]
set_clock_uncertainty -hold 300 [get_clocks rp_clk]

# Scan controls
# Functional mode holds scan_en and scan_mode low, so that the scan muxes
# and the clock gates' test enables drop out of timing.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
# Shift mode holds both high, so that every scan mux selects its chain and
# the clock gates stay open.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
}
# Scan flops' D pins in shift
# With SE at 1 a scan flop (SDFH*) loads SI alone, since the kit's next state
# of its QN, (!D * !SE) + (!D * !SI) + (SE * !SI), is then !SI. Its D pin
# captures nothing while the chains shift, so both checks on D are disabled
# in this mode. flow/views/corner.tcl stops if any scan flop's SE pin is not
# held at 1. A false path to the D pins would not serve, because the timing
# model writer leaves out exceptions with -to.
if {$mode eq "shift"} {
    set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
}
# In the flow's own mode both are free, so that repair sees shift and
# capture paths at once. They are timed from clk like any core input there,
# which gives their buffer trees a core period to reach every register.
if {$mode eq "flow"} {
    set_input_delay -clock clk 0 [get_ports {scan_en scan_mode}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]
set register_port [at_mean_arrival rp_clk]

# Syntax input, west
set_input_delay {*}$core -max 500 [get_ports {syn_valid syn_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {syn_valid syn_data[*]}]
set_output_delay {*}$core -max 500 [get_ports syn_ready]
set_output_delay {*}$core -min 0 [get_ports syn_ready]

# Motion and intra outputs, east
set_input_delay {*}$core -max 625 [get_ports {mv_ready ipm_ready}]
set_input_delay {*}$core -min 0 [get_ports {mv_ready ipm_ready}]
set_output_delay {*}$core -max 625 [get_ports {mv_valid mv_data[*] ipm_valid ipm_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {mv_valid mv_data[*] ipm_valid ipm_data[*]}]

# Boundary strength output, east
set_input_delay {*}$core -max 560 [get_ports bs_ready]
set_input_delay {*}$core -min 0 [get_ports bs_ready]
set_output_delay {*}$core -max 560 [get_ports {bs_valid bs_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {bs_valid bs_data[*]}]

# Fabric streams, south
set fabric_inputs [get_ports {fab_wr_ready fab_rd_valid fab_rd_data[*] fab_rd_last}]
set fabric_outputs [get_ports {fab_wr_valid fab_wr_data[*] fab_wr_last fab_rd_ready}]
set_input_delay {*}$fabric -max 915 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 915 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Register port, north
set register_inputs [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set register_outputs [get_ports {rp_ack rp_rdata[*]}]
set_input_delay {*}$register_port -max 5000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 5000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# Crossings between clk and fab_clk
# The two stream FIFOs pass Gray pointers through two-stage synchronizers and
# hold their words until the pointer has crossed. Each way is bounded to one
# core period, so that pointer bits arrive within a cycle of each other, and
# hold has no meaning between asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]

# Crossings between clk and rp_clk
# Requests enter the core through a posted-write FIFO and a request
# synchronizer, and read data returns under a synchronized acknowledge, with
# the fields held while the other side looks. One core period bounds each
# way well inside the two synchronizer stages, and hold is dropped as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

# Reset pins
# Each reset is asserted asynchronously at its pin and reaches the reset
# synchronizers of every domain and the handshake outputs of its own domain
# (syn_ready for rst_n, fab_rd_ready and fab_wr_valid for fab_rst_n, rp_ack
# for rp_rst_n). A partner domain sees a reset only through synchronizers, so
# no reset pin reaches another domain's port. A reset is bounded to one
# period of its own domain, so that those outputs fall within the cycle of
# the pin, and removal and hold are dropped because release is synchronized.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1666.67 -ignore_clock_latency -from [get_ports fab_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rp_rst_n]
set_false_path -hold -from [get_ports {rst_n fab_rst_n rp_rst_n}]
