# Parasitics and timing views of the routed block at one corner

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)

source [file join [file dirname [info script]] corner_libraries.tcl]

# Extraction, once a corner in the functional session
# The derived rules hold a single model, which sign-off also reads at every
# corner, so the corners differ only in their cells.
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/pdec_$corner.spef
}
read_spef $views/pdec_$corner.spef

# Constraints of the mode after the tree
# The port budgets count from the mean clock arrival of this corner. The
# constraints are read without set_driving_cell, which the model would
# otherwise add to every arc from the clock port.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
foreach sdc $::env(VIEW_SDC_FILES) {
  read_sdc $sdc
}

# Scan flops in shift
# The shift constraints disable the checks on the scan flops' D pins, which
# holds only while scan_en reaches every SE pin at 1. Spare flops have SE
# tied low and D tied low, so they capture a constant in either mode, until
# an ECO makes one a register and gives it scan_en on SE.
if {$mode eq "shift"} {
  set scan_flops {}
  set spare_flops {}
  foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] {
    if {[string match spare_* [get_full_name $flop]]} {
      lappend spare_flops $flop
    } else {
      lappend scan_flops $flop
    }
  }
  set loose {}
  foreach flop $scan_flops {
    if {[sta::pin_sim_logic_value [get_pins -of_objects $flop -filter "name == SE"]] ne "1"} {
      lappend loose [get_full_name $flop]
    }
  }
  set spare_used 0
  foreach flop $spare_flops {
    set enable [sta::pin_sim_logic_value [get_pins -of_objects $flop -filter "name == SE"]]
    set data [sta::pin_sim_logic_value [get_pins -of_objects $flop -filter "name == D"]]
    if {$enable eq "1"} {
      incr spare_used
    } elseif {$enable ne "0" || $data ne "0"} {
      lappend loose [get_full_name $flop]
    }
  }
  if {![llength $scan_flops] || [llength $loose]} {
    puts stderr "shift mode: [llength $loose] of [llength $scan_flops] scan and [llength $spare_flops] spare flops are not held (SE at 1, or a free spare's D and SE at 0): [lrange $loose 0 4]"
    exit 1
  }
  puts "view_shift_${corner}_scan_flops_shifting [llength $scan_flops]"
  puts "view_shift_${corner}_spare_flops_tied [expr {[llength $spare_flops] - $spare_used}]"
  puts "view_shift_${corner}_spare_flops_used $spare_used"
}

puts [format "view_%s_%s_setup_slack_ps %.1f" $mode $corner [worst_slack -max]]
puts [format "view_%s_%s_hold_slack_ps %.1f" $mode $corner [worst_slack -min]]

set name [dict get {func pdec shift pdec_shift} $mode]
write_timing_model -library_name ${name}_$corner -cell_name pdec $views/${name}_$corner.lib
