# Port environment of the constraints at one corner, as the Liberty check applies it

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

source [file join [file dirname [info script]] corner_libraries.tcl]
read_spef $views/pdec_$corner.spef

# The constraints as they stand, driving cells and all
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
foreach sdc $::env(PORT_ENVIRONMENT_SDC_FILES) {
  read_sdc $sdc
}

# Slew at each input pin and load outside each output
# A driving cell cannot be taken off again in a session, so the port timing
# runs apart and sets these slews with set_input_transition. The late slew
# stands for early timing too, because the model has one table an edge.
set output [open $::env(PORT_ENVIRONMENT_OUT) w]
puts $output [join {corner port slew_rise_ps slew_fall_ps load_ff} "\t"]
set missing {}
foreach port [all_inputs] {
  set rise [get_property $port slew_max_rise]
  set fall [get_property $port slew_max_fall]
  if {$rise <= 0 || $fall <= 0} {
    lappend missing [get_full_name $port]
  }
  puts $output [join [list $corner [get_full_name $port] [format %.3f $rise] [format %.3f $fall] ""] "\t"]
}
foreach port [all_outputs] {
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  if {$load <= 0} {
    lappend missing [get_full_name $port]
  }
  puts $output [join [list $corner [get_full_name $port] "" "" [format %.3f $load]] "\t"]
}
close $output

if {[llength $missing] > 0} {
  puts stderr "port_environment: no driving cell or load on [llength $missing] ports, such as [lrange $missing 0 4]"
  exit 1
}
puts "port_environment $corner written to $::env(PORT_ENVIRONMENT_OUT)"
