# Timing of the ends that the ECO changed, and hold repair there with spare delay cells

# The same session times the base on the ECO's ends (ECO_ENDS_IN), for the
# before and after figures. Hold is repaired only by reconnection: a free
# spare HB4xp67 cell goes in front of a changed end that misses
# HOLD_ECO_MARGIN, and the session writes that as an edit list of its own,
# which the route session applies after the logic edits.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_TIMING_DB) $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_OUT_DIR)/$::env(ECO_TIMING_NAME).spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]

# Changed ends
# Every timing end in the fan-out of a touched net's loads. The base is timed
# on the ends that the ECO run found.
set ends {}
if {[info exists ::env(ECO_ENDS_IN)]} {
  set input [open $::env(ECO_ENDS_IN)]
  gets $input
  while {[gets $input line] >= 0} {
    set name [lindex [split $line "\t"] 0]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "eco_hold.tcl: the base has no end $name"
    }
    lappend ends $pin
  }
  close $input
} else {
  set input [open $::env(ECO_TOUCHED)]
  set loads {}
  foreach name [split [read $input] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_hold.tcl: no touched net $name"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [$iterm getName]]
      }
    }
  }
  close $input
  if {[llength $loads]} {
    set ends [get_fanout -from $loads -endpoints_only -flat]
  }
}

proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return "-"
  }
  return [format %.1f $value]
}

set margin $::env(HOLD_ECO_MARGIN)
set report [open $::env(ECO_OUT_DIR)/$::env(ECO_TIMING_NAME)_ends.tsv w]
puts $report "end\tsetup_ps\thold_ps"
set misses {}
set worst_setup ""
set worst_hold ""
foreach pin [lsort -unique $ends] {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $report "$name\t[slack_text $setup]\t[slack_text $hold]"
  if {abs($setup) < 1e20 && ($worst_setup eq "" || $setup < $worst_setup)} {
    set worst_setup $setup
  }
  if {abs($hold) < 1e20 && ($worst_hold eq "" || $hold < $worst_hold)} {
    set worst_hold $hold
  }
  if {abs($hold) < 1e20 && $hold < $margin} {
    lappend misses [list $pin $hold $setup]
  }
}
close $report
puts "eco_$::env(ECO_TIMING_NAME)_changed_ends [llength [lsort -unique $ends]]"
puts "eco_$::env(ECO_TIMING_NAME)_worst_setup_ps [slack_text $worst_setup]"
puts "eco_$::env(ECO_TIMING_NAME)_worst_hold_ps [slack_text $worst_hold]"
puts "eco_$::env(ECO_TIMING_NAME)_design_setup_ps [slack_text [worst_slack -max]]"
puts "eco_$::env(ECO_TIMING_NAME)_design_hold_ps [slack_text [worst_slack -min]]"

if {![info exists ::env(ECO_HOLD_EDITS)]} {
  exit
}

# Hold repair by reconnection
# A free spare delay cell has no load on its output. Each HB4xp67 gives about
# 35 ps at the fast corner and costs at most 80 ps at the slow one, as in the
# flow's own hold ECO, so only the HB4xp67 spares are taken.
proc free_spares {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match HB4xp67_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      continue
    }
    lappend spares $inst
  }
  return $spares
}

# Names go out as the DEF has them without escapes, like the logic edits.
proc json_string {text} {
  return "\"[string map {\" \\\"} [string map {\\ ""} $text]]\""
}

set spares [free_spares]
puts "eco_free_spare_delay_cells [llength $spares]"
set connections {}
set new_nets {}
set repaired 0
if {![llength $misses]} {
  puts "eco_hold: no changed end misses $margin ps of hold"
}
foreach miss $misses {
  lassign $miss pin hold setup
  set name [get_full_name $pin]
  set count [expr {int(ceil(($margin - $hold) / 35.0))}]
  if {$setup < $count * 80.0 + $::env(HOLD_ECO_SETUP_ROOM)} {
    puts [format "eco_hold: %s misses by %.1f ps, but setup %.1f ps leaves no room" $name [expr {$margin - $hold}] $setup]
    continue
  }
  set iterm [$block findITerm $name]
  set end_box [[$iterm getInst] getBBox]
  set x [$end_box xMin]
  set y [$end_box yMin]
  set chosen {}
  for {set k 0} {$k < $count && [llength $spares]} {incr k} {
    set best ""
    foreach spare $spares {
      set box [$spare getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    lappend chosen $best
    set spares [lsearch -all -inline -not -exact $spares $best]
  }
  if {[llength $chosen] < $count} {
    puts [format "eco_hold: %s misses by %.1f ps and needs %d spare delay cells, %d free" \
      $name [expr {$margin - $hold}] $count [llength $chosen]]
    continue
  }

  # driver net -> spare ... spare -> end
  set source [[$iterm getNet] getName]
  foreach spare $chosen {
    set net eco_hold_n[incr repaired]
    lappend new_nets $net
    lappend connections [list [$spare getName] A $source] [list [$spare getName] Y $net]
    set source $net
  }
  lappend connections [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $source]
  puts [format "eco_hold: %s misses by %.1f ps (setup %.1f ps), %d spare delay cells: %s" \
    $name [expr {$margin - $hold}] $setup $count [join [lmap spare $chosen {$spare getName}] " "]]
}

set output [open $::env(ECO_HOLD_EDITS) w]
puts $output "{\"connections\": \["
puts $output [join [lmap connection $connections {
  lassign $connection inst pin net
  format "  {\"inst\": %s, \"pin\": %s, \"net\": %s}" [json_string $inst] [json_string $pin] [json_string $net]
}] ",\n"]
puts $output "\], \"disconnections\": \[\], \"new_nets\": \[[join [lmap net $new_nets {json_string $net}] {, }]\]}"
close $output
puts "eco_hold_spare_delay_cells $repaired"
