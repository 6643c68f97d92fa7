# Port timing of the routed block at one corner and mode, as its Liberty views state it

set corner $::env(VIEW_CORNER)
set mode $::env(PORT_TIMING_MODE)
set views $::env(VIEW_DIR)
set out $::env(PORT_TIMING_OUT)

source [file join [file dirname [info script]] corner_libraries.tcl]
read_spef $views/pdec_$corner.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
foreach sdc $::env(PORT_TIMING_SDC_FILES) {
  read_sdc $sdc
}

# Each figure counts from the clock's edge at its port. Uncertainty belongs
# to the chip top, so it is taken off here; with it gone, a check's value is
# the period less the slack (setup) or the negative slack (hold).
set_clock_uncertainty 0 [all_clocks]

# Port conditions
# Every point sets a slew at each input, the clock pins included, and a load
# outside each output. The first is the models' first table entry (ideal
# edges, no outside load) and the second the port environment of the
# constraints. The third is a slower edge and a heavier load, the slew on an
# index point of the models' slew axes.
set points {ideal environment heavy}
set heavy_slew_ps 80
set heavy_load_ff 20

set environment [dict create]
set input [open $::env(PORT_ENVIRONMENT)]
gets $input
while {[gets $input line] >= 0} {
  lassign [split $line "\t"] row_corner port rise fall load
  if {$row_corner ne $corner} {
    puts stderr "$::env(PORT_ENVIRONMENT): corner $row_corner, not $corner"
    exit 1
  }
  dict set environment $port [list $rise $fall $load]
}
close $input

set conditions [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $environment $name]} {
    puts stderr "$::env(PORT_ENVIRONMENT) has no row for $name"
    exit 1
  }
  lassign [dict get $environment $name] rise fall load
  if {[get_property $port direction] eq "input"} {
    dict set conditions ideal $name {0 0}
    dict set conditions environment $name [list $rise $fall]
    dict set conditions heavy $name [list $heavy_slew_ps $heavy_slew_ps]
  } else {
    dict set conditions ideal $name 0
    dict set conditions environment $name $load
    dict set conditions heavy $name $heavy_load_ff
  }
}

proc apply_point {point} {
  foreach port [all_inputs] {
    lassign [dict get $::conditions $point [get_full_name $port]] rise fall
    set_input_transition -rise $rise $port
    set_input_transition -fall $fall $port
  }
  foreach port [all_outputs] {
    set_load [dict get $::conditions $point [get_full_name $port]] $port
  }
}

set output [open $::env(PORT_CONDITIONS_OUT) w]
puts $output [join {corner mode point port slew_rise_ps slew_fall_ps load_ff} "\t"]
foreach point $points {
  foreach port [all_inputs] {
    lassign [dict get $conditions $point [get_full_name $port]] rise fall
    puts $output [join [list $corner $mode $point [get_full_name $port] $rise $fall ""] "\t"]
  }
  foreach port [all_outputs] {
    puts $output [join [list $corner $mode $point [get_full_name $port] "" "" [dict get $conditions $point [get_full_name $port]]] "\t"]
  }
}
close $output

set clocks {clk fab_clk rp_clk}

# Mean register arrival of each clock, from which the port budgets count
foreach clock $clocks {
  puts [format "port_timing_%s_%s_mean_arrival_%s_ps %.1f" $mode $corner $clock [mean_clock_arrival $clock]]
}

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clocks} {
    lappend data_inputs $port
  }
}

# A port that has no delay on a clock, or a delay on no clock, only warns.
suppress_message STA 3442
suppress_message STA 9736

proc clear_input_delays {ports} {
  foreach port $ports {
    foreach clock $::clocks {
      unset_input_delay -clock [get_clocks $clock] $port
    }
  }
}

# SRAM paths
# The SRAMs have a typical view only, so a figure whose path touches one is
# an estimate at SS and FF.
proc touches_sram {end} {
  foreach stage [get_property $end points] {
    set instance [get_property [get_property $stage pin] instance]
    if {$instance ne "" && [string match fakeram* [get_property $instance ref_name]]} {
      return 1
    }
  }
  return 0
}

proc worst {ends delay} {
  set best ""
  foreach end $ends {
    if {$best eq ""} {
      set best $end
    } elseif {$delay eq "max" && [get_property $end arrival] > [get_property $best arrival]} {
      set best $end
    } elseif {$delay eq "min" && [get_property $end arrival] < [get_property $best arrival]} {
      set best $end
    }
  }
  return $best
}

set output [open $out w]
puts $output [join {corner mode point port related kind edge value_ps sram endpoint} "\t"]
proc record {point port related kind edge value end} {
  puts $::output [join [list $::corner $::mode $point [get_full_name $port] $related $kind $edge \
    [format %.3f $value] [touches_sram $end] [get_full_name [get_property $end endpoint]]] "\t"]
}

# Setup and hold at the first registers, one clock at a time
foreach point $points {
  apply_point $point
  foreach clock $clocks {
    clear_input_delays $data_inputs
    foreach port $data_inputs {
      set_input_delay 0 -clock [get_clocks $clock] $port
    }
    set period [get_property [get_clocks $clock] period]
    foreach port $data_inputs {
      foreach edge {rise fall} {
        foreach {delay kind} {max setup min hold} {
          set end ""
          foreach candidate [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay \
              -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
            if {![get_property [get_property $candidate endpoint] is_port]} {
              set end $candidate
              break
            }
          }
          if {$end eq ""} {
            continue
          }
          set slack [get_property $end slack]
          set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
          record $point $port $clock $kind $edge $value $end
        }
      }
    }
  }
}

# Clock to output, from registers alone
# The model states port delays without the on-chip variation derates, and
# its checks with them, so the derates go only now.
unset_timing_derate
clear_input_delays $data_inputs
foreach point $points {
  apply_point $point
  foreach clock $clocks {
    foreach port [all_outputs] {
      foreach edge {rise fall} {
        foreach delay {max min} {
          set end [worst [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay \
            -group_path_count 1000 -endpoint_path_count 1 -unconstrained] $delay]
          if {$end ne ""} {
            record $point $port $clock clock_to_output_$delay $edge [get_property $end arrival] $end
          }
        }
      }
    }
  }
}

# Input to output, counted from the input's edge
foreach port $data_inputs {
  set_input_delay 0 $port
}
set paths [dict create]
foreach port $data_inputs {
  foreach end [find_timing_paths -from $port -to [all_outputs] -path_delay max \
      -group_path_count 10000 -endpoint_path_count 1 -unconstrained] {
    dict set paths [get_full_name $port] [get_full_name [get_property $end endpoint]] 1
  }
}
foreach point $points {
  apply_point $point
  dict for {name outputs} $paths {
    set port [get_ports $name]
    foreach output_name [dict keys $outputs] {
      foreach edge {rise fall} {
        foreach delay {max min} {
          set end [worst [find_timing_paths -from $port -${edge}_to [get_ports $output_name] -path_delay $delay \
            -group_path_count 1000 -endpoint_path_count 1 -unconstrained] $delay]
          if {$end ne ""} {
            record $point [get_ports $output_name] $name combinational_$delay $edge [get_property $end arrival] $end
          }
        }
      }
    }
  }
}

close $output
puts "port_timing $corner $mode written to $out"
