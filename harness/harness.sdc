# Chip constraints of the harness around pdec (times in ps)

# The mode (func or shift) and the corner (SS, TT or FF) come from the
# session, since the mean clock arrivals differ by corner.
set mode $::env(HARNESS_MODE)
set corner $::env(HARNESS_CORNER)

# The core clock period is the speed grade's (CLK_PERIOD_PS, in ps).
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "harness.sdc: CLK_PERIOD_PS (the core clock period in ps) is not set"
}
switch $mode {
    func {
        set periods [list clk $::env(CLK_PERIOD_PS) fab_clk 1666.67 rp_clk 10000.0]
    }
    shift {
        set periods {clk 10000.0 fab_clk 10000.0 rp_clk 10000.0}
    }
    default {
        error "harness.sdc: unknown mode $mode"
    }
}

# Clocks
# Each clock enters at a port that feeds the block's own clock pin alone, and
# at one port for the harness registers on each edge (clk_west, fab_clk_north
# and so on).
create_clock -name clk -period [dict get $periods clk] [get_ports {clk clk_*}]
create_clock -name fab_clk -period [dict get $periods fab_clk] [get_ports {fab_clk fab_clk_*}]
create_clock -name rp_clk -period [dict get $periods rp_clk] [get_ports {rp_clk rp_clk_*}]
set_clock_groups -asynchronous -group clk -group fab_clk -group rp_clk

set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 50 [get_clocks fab_clk]
set_clock_uncertainty -setup 300 [get_clocks rp_clk]
set_clock_uncertainty -hold 300 [get_clocks rp_clk]

# Balanced tree
# The block's clock pins take the edge through the harness wire from their
# ports, and the model's arcs count from there, with the block's own tree
# inside them. The chip's tree reaches the harness registers at the mean
# arrival of the block's registers, as the port budgets count from that
# mean. An ideal clock at the block's pins would instead be moved early by
# the model's clock tree path, and the two would count the tree twice.
set_propagated_clock [get_ports {clk fab_clk rp_clk}]
set arrivals {
    SS {clk 249.0 fab_clk 128.8 rp_clk 101.0}
    TT {clk 183.1 fab_clk 95.3 rp_clk 75.8}
    FF {clk 145.7 fab_clk 77.0 rp_clk 61.6}
}
set harness_clock_pins [get_pins {launch_*/CLK capture_*/CLK}]
foreach clock {clk fab_clk rp_clk} {
    set_clock_latency -clock $clock [dict get $arrivals $corner $clock] $harness_clock_pins
}

# Launch registers
# Each launch register toggles through its own QN to D, only so that its
# port path changes every cycle. That loop is no port path, and with the
# 300 ps hold uncertainty of rp_clk it would read as a hold miss.
set_false_path -to [get_pins launch_*/D]

# Scan controls
# The chip holds scan_en and scan_mode at 0 in functional mode and at 1 in
# shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_pins {u_pdec/scan_en u_pdec/scan_mode}]

# On-chip variation, 5% as in the block
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
