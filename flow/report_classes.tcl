# Worst setup path of each timing class at a stage, slow corner, func mode

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {![string match 3_* $stage]} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) func
foreach sdc $::env(CHECK_SDC_FILES) {
  read_sdc $sdc
}
if {[string match 3_* $stage]} {
  estimate_parasitics -placement
} elseif {[string match 4_* $stage]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# Register and macro groups
set lane_p1 [get_cells -quiet {u_mvp_lane*.p1_*}]
set context_motion [get_cells -quiet {u_context.g_row*.motion*}]
set topline_macros [get_cells -quiet {u_topline.*.u_sram.macro}]
set column_macros [get_cells -quiet {u_col_stage.*.u_sram.macro}]
set macros [concat $topline_macros $column_macros]
foreach {name group} [list lane_p1 $lane_p1 context_motion $context_motion topline_macros $topline_macros column_macros $column_macros] {
  if {[llength $group] == 0} {
    error "report_classes.tcl: no cells in $name"
  }
}
set core_inputs [get_ports {syn_valid syn_data[*] mv_ready ipm_ready bs_ready}]
set core_outputs [get_ports {syn_ready mv_valid mv_data[*] ipm_valid ipm_data[*] bs_valid bs_data[*]}]

# One line a class: slack, start and end of its worst path
proc class_line {name paths} {
  if {[llength $paths] == 0} {
    puts [format "class %-16s none" $name]
    return
  }
  set path [lindex $paths 0]
  puts [format "class %-16s %8.1f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc worst {args} {
  return [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
}

class_line loop_p2 [worst -from $lane_p1 -to $context_motion]
class_line loop_p1 [worst -from $context_motion -to $lane_p1]
class_line topline_read [worst -from $topline_macros]
class_line column_read [worst -from $column_macros]
class_line sram_input [worst -to $macros]
class_line port_input [worst -from $core_inputs -to [get_clocks clk]]
class_line port_output [worst -from [get_clocks clk] -to $core_outputs]
class_line fab_clk [worst -from [get_clocks fab_clk] -to [get_clocks fab_clk]]
class_line rp_clk [worst -from [get_clocks rp_clk] -to [get_clocks rp_clk]]
class_line clk_to_fab_clk [worst -from [get_clocks clk] -to [get_clocks fab_clk]]
class_line fab_clk_to_clk [worst -from [get_clocks fab_clk] -to [get_clocks clk]]
class_line clk_to_rp_clk [worst -from [get_clocks clk] -to [get_clocks rp_clk]]
class_line rp_clk_to_clk [worst -from [get_clocks rp_clk] -to [get_clocks clk]]
class_line rst_n [worst -from [get_ports rst_n]]

# The other clk paths: the worst endpoints that no class above holds
set classed [dict create]
foreach cell [concat $lane_p1 $context_motion $macros] {
  dict set classed [get_full_name $cell] 1
}
set port_names [dict create]
foreach port [concat $core_inputs $core_outputs] {
  dict set port_names [get_full_name $port] 1
}
proc owner {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return $name
  }
  return [get_full_name [get_cells -of_objects $pin]]
}
set others {}
set failing 0
foreach path [find_timing_paths -path_delay max -from [get_clocks clk] -to [get_clocks clk] \
    -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [get_property $path slack]
  if {$slack < 0} {
    incr failing
  }
  set start [owner [get_property $path startpoint]]
  set end [owner [get_property $path endpoint]]
  if {[dict exists $classed $start] || [dict exists $classed $end] \
      || [dict exists $port_names $start] || [dict exists $port_names $end]} {
    continue
  }
  lappend others $path
}
class_line other_clk $others
puts "clk endpoints with negative setup slack (of the worst 5000): $failing"

# Worst ends, and the worst path in full
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
