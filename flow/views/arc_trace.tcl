# Setup path of one input port, with and without the adders' carry-to-sum arcs

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set port_name $::env(TRACE_PORT)
set clock_name $::env(TRACE_CLOCK)

source [file join [file dirname [info script]] corner_libraries.tcl]
read_spef $views/pdec_$corner.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
foreach sdc $::env(TRACE_SDC_FILES) {
  read_sdc $sdc
}

# Port conditions of the model's first table entry, as in port_timing.tcl
set_clock_uncertainty 0 [all_clocks]
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
set port [get_ports $port_name]
foreach clock {clk fab_clk rp_clk} {
  unset_input_delay -clock [get_clocks $clock] $port
}
set_input_delay 0 -clock [get_clocks $clock_name] $port
set period [get_property [get_clocks $clock_name] period]

proc trace {label} {
  global port period clock_name corner
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -${edge}_from $port -to [get_clocks $clock_name] -path_delay max \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    puts [format "arc_trace %s %s %s setup_ps %.2f" $corner $label $edge [expr {$period - [get_property $path slack]}]]
  }
  report_checks -rise_from $port -to [get_clocks $clock_name] -path_delay max \
    -fields {slew cap fanout input_pins} -digits 2
}

# Full and half adders have a timing arc from their carry output CON to their
# sum output SN. The model writer does not follow an arc between two outputs
# of one cell, so the second trace is the path that the model states.
trace block
set adders [get_cells -hierarchical -quiet -filter "ref_name =~ FAx1_* || ref_name =~ HAxp5_*" *]
foreach adder $adders {
  set_disable_timing -from CON -to SN $adder
}
puts "arc_trace $corner carry_to_sum_arcs_disabled [llength $adders]"
trace without_carry_to_sum
