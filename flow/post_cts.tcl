# Timing repair once the clock tree stands

source [file join [file dirname [info script]] scan_query.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

# Clock gates barred again, rp_clk and fab_clk gates released
set_dont_use [get_lib_cells ICG*]
foreach inst $::slow_clock_gates {
  $inst setDoNotTouch 0
}

# Constraints with the tree's arrivals
# Port delays follow the tree's mean arrival from here on.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

# SRAM clock pins onto the register tree
# The SRAMs ask 50 ps of hold on every input, and a clock that arrives ahead
# of their registers' meets it without delay cells. Their read and write
# paths have over 400 ps of setup slack at the slow corner to pay for it.
# Each SRAM gets a BUFx12 of its own at its clock pin, fed from the clk tree
# net nearest the pin among those that arrive SRAM_CLOCK_LEAD ahead of the
# nearest ungated leaf at the slow corner, so that neither the buffer's
# output nor the tree net gets a long wire. The root's own net is left
# out, and the SRAM itself must never be gated. Only functional registers
# and clock gates make a leaf: a net that clocks spare flops alone does not.
proc nearest {points x y} {
  set best ""
  foreach {point_x point_y} $points {
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
set tree_nets [dict create]
foreach inst [$block getInsts] {
  if {![scan::is_repeater [$inst getMaster]] || [string match clkbuf_0_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm [[lindex [scan::signal_mterms [$inst getMaster] OUTPUT] 0] getName]]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [scan::source $net]
  if {$driver eq "" || ![string match "*dbBTerm*" $driver] || [$driver getName] ne "clk"} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend points $x $y
  }
  set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max]
  dict set tree_nets [$net getName] [list $net $arrival $points]
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[string match spare_* [$sink getName]]} {
      continue
    }
    if {[$iterm isInputSignal] && ([scan::is_flop $sink] || [scan::is_clock_gate [$sink getMaster]])} {
      lassign [$inst getLocation] x y
      dict set leaves [$net getName] [list $arrival $x $y]
      break
    }
  }
}
puts "Ungated leaves of clk: [dict size $leaves], tree nets: [dict size $tree_nets]"

set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach name $::sram_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # nearest leaf, and the arrival to beat
  set leaf_distance ""
  dict for {leaf entry} $leaves {
    lassign $entry arrival x y
    set distance [nearest [list $x $y] $pin_x $pin_y]
    if {$leaf_distance eq "" || $distance < $leaf_distance} {
      set leaf_distance $distance
      set leaf_arrival $arrival
    }
  }
  if {$leaf_distance eq ""} {
    error "post_cts.tcl: no ungated leaf of clk for $name"
  }

  # nearest early enough tree net, or else the earliest one
  set parent ""
  set earliest ""
  dict for {net_name entry} $tree_nets {
    lassign $entry net arrival points
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $net
      set earliest_arrival $arrival
      set earliest_points $points
    }
    if {$leaf_arrival - $arrival < $::env(SRAM_CLOCK_LEAD)} {
      continue
    }
    set distance [nearest $points $pin_x $pin_y]
    if {$parent eq "" || $distance < $parent_distance} {
      set parent $net
      set parent_distance $distance
      set parent_arrival $arrival
    }
  }
  if {$parent eq ""} {
    set parent $earliest
    set parent_arrival $earliest_arrival
    set parent_distance [nearest $earliest_points $pin_x $pin_y]
  }

  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set instance_box [[$block findInst $name] getBBox]
  set x [expr {$pin_x < ([$instance_box xMin] + [$instance_box xMax]) / 2 ? [$instance_box xMin] - 2 * $dbu : [$instance_box xMax] + $dbu}]
  $buffer setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "  %s clk on clkbuf_sram_%d, fed from %s, %.1f ps ahead of the nearest leaf, %.1f um away" \
    $name $index [$parent getName] [expr {$leaf_arrival - $parent_arrival}] [expr {$parent_distance / double($dbu)}]]
  incr index
}

source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

repair_timing_in_classes

detailed_placement
check_placement -verbose
