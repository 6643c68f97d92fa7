# Chip harness around the pdec abstract: floorplan, registers, supply ring,
# the chip's reserved-track nets and the route

set platform $::env(PLATFORM_DIR)
set out $::env(HARNESS_OUT)
set orientation $::env(HARNESS_ORIENTATION)
if {$orientation ni {R0 MY}} {
  error "harness orientation $orientation is neither R0 nor MY"
}

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(HARNESS_LEF)
read_verilog $::env(HARNESS_NETLIST)
link_design pdec_harness

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster pdec]
set block_width [$master getWidth]
set block_height [$master getHeight]

# Plan
set plan [open $::env(HARNESS_PLAN)]
foreach line [split [read $plan] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  switch [lindex $words 0] {
    strap {
      lassign $words - net first pitch count width
      dict set straps $net [list $first $pitch $count $width]
    }
    track {
      lassign $words - track_offset track_pitch track_share track_width
    }
  }
}
close $plan

# Die and block position
# The block sits 25.92 um in from the die's corner, a multiple of 1.728 um
# (the site, the M2 to M7 pitches and the reserved-track pitch) and of
# 8.64 um (rows and the horizontal pitches), so that its tracks fall on the
# chip's.
set margin [expr {round(25.92 * $dbu)}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
set um [expr {1.0 / $dbu}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$die_width * $um}] [expr {$die_height * $um}]] \
  -core_area [list 0 0 [expr {$die_width * $um}] [expr {$die_height * $um}]]
source $platform/openRoad/make_tracks.tcl

set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set m7_x [$grid getGridX]
if {[lindex $m7_x 0] != $track_offset || [lindex $m7_x 1] - [lindex $m7_x 0] != $track_pitch} {
  error "M7 tracks start at [lindex $m7_x 0] with pitch [expr {[lindex $m7_x 1] - [lindex $m7_x 0]}], not as planned"
}

place_inst -name u_pdec -location [list [expr {$margin * $um}] [expr {$margin * $um}]] \
  -orientation $orientation -status FIRM
set instance [$block findInst u_pdec]
set placed [$instance getBBox]
set block_x0 [$placed xMin]
set block_y0 [$placed yMin]
set block_x1 [$placed xMax]
set block_y1 [$placed yMax]
if {$block_x0 != $margin || $block_y0 != $margin || $block_x1 - $block_x0 != $block_width} {
  error "u_pdec landed at [$placed xMin] [$placed yMin], not at the margin"
}
puts "harness_die_um [expr {$die_width * $um}] [expr {$die_height * $um}]"
puts "harness_block_um $orientation [expr {$block_x0 * $um}] [expr {$block_y0 * $um}]"

# Block coordinates to chip coordinates
proc chip_x {x} {
  global orientation block_x0 block_width
  if {$orientation eq "MY"} {
    return [expr {$block_x0 + $block_width - $x}]
  }
  return [expr {$block_x0 + $x}]
}

proc chip_box {box} {
  global block_y0
  lassign $box x0 y0 x1 y1
  set a [chip_x $x0]
  set b [chip_x $x1]
  return [list [expr {min($a, $b)}] [expr {$y0 + $block_y0}] [expr {max($a, $b)}] [expr {$y1 + $block_y0}]]
}

proc chip_edge {edge} {
  global orientation
  if {$orientation eq "MY"} {
    return [string map {west east east west} $edge]
  }
  return $edge
}

proc pin_centre {name} {
  global master
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    error "the abstract has no pin $name"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  lassign [chip_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Block pins against the chip's tracks
# A pin whose centre line misses the chip's tracks of its layer is listed
# for the pin check, and the chip's tracks of that layer move onto it, so
# that the router can still reach it and the other checks still run.
set off_grid {}
set patterns [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$box getTechLayer]
  lassign [chip_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] x0 y0 x1 y1
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set axis x
    set centre [expr {($x0 + $x1) / 2}]
    set lines [$grid getGridX]
  } else {
    set axis y
    set centre [expr {($y0 + $y1) / 2}]
    set lines [$grid getGridY]
  }
  if {[lsearch -sorted -integer $lines $centre] < 0} {
    set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
    set nearest [lindex $lines [expr {max(0, ($centre - [lindex $lines 0]) / $step)}]]
    lappend off_grid [list [$mterm getName] [$layer getName] [expr {$centre - $nearest}]]
    dict set patterns [list [$layer getName] $axis [expr {$centre % $step}] $step] 1
  }
}
foreach pattern [dict keys $patterns] {
  lassign $pattern layer_name axis origin step
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set kept_x [$grid getGridPatternX 0]
  set kept_y [$grid getGridPatternY 0]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  if {$axis eq "x"} {
    $grid addGridPatternX $origin [expr {($die_width - $origin) / $step + 1}] $step
    $grid addGridPatternY {*}$kept_y
  } else {
    $grid addGridPatternX {*}$kept_x
    $grid addGridPatternY $origin [expr {($die_height - $origin) / $step + 1}] $step
  }
  puts "harness_moved_tracks $layer_name $axis offset $origin pitch $step"
}
puts "harness_pins_off_grid [llength $off_grid]"

# Harness registers
# Each register goes out from its pin, past the supply ring, and the
# registers of one edge are staggered over four columns or rows so that the
# legalizer has little to do.
set cells [open $::env(HARNESS_CELLS)]
set rows {}
foreach line [split [read $cells] "\n"] {
  if {$line ne ""} {
    lappend rows $line
  }
}
close $cells

set clearance [expr {round(8.0 * $dbu)}]
set register [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set register_width [$register getWidth]
set row_height [$register getHeight]
set count [dict create]
foreach row $rows {
  lassign $row kind name - pin edge
  if {$kind ne "cell"} {
    continue
  }
  set edge [chip_edge $edge]
  lassign [pin_centre $pin] x y
  dict incr count $edge
  set step [expr {[dict get $count $edge] % 4}]
  switch $edge {
    west {
      set x [expr {$block_x0 - $clearance - $register_width - $step * 2 * $register_width}]
    }
    east {
      set x [expr {$block_x1 + $clearance + $step * 2 * $register_width}]
    }
    north {
      set x [expr {$x - $register_width / 2}]
      set y [expr {$block_y1 + $clearance + $step * 2 * $row_height}]
    }
    south {
      set x [expr {$x - $register_width / 2}]
      set y [expr {$block_y0 - $clearance - $row_height - $step * 2 * $row_height}]
    }
  }
  place_inst -name $name -location [list [expr {$x * $um}] [expr {$y * $um}]]
}
detailed_placement -max_displacement 20

# Clock ports
# A port beside a block clock pin stands at that pin. The others stand at
# the middle of the registers that they clock.
foreach row $rows {
  lassign $row kind port edge pin
  if {$kind ne "port"} {
    continue
  }
  set edge [chip_edge $edge]
  if {$pin ne "-"} {
    lassign [pin_centre $pin] x y
  } else {
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[$block findNet $port] getITerms] {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
    set x [expr {$sum_x / $sinks}]
    set y [expr {$sum_y / $sinks}]
  }
  switch $edge {
    west { set location [list 0 [expr {$y * $um}]]; set layer M4 }
    east { set location [list [expr {$die_width * $um}] [expr {$y * $um}]]; set layer M4 }
    north { set location [list [expr {$x * $um}] [expr {$die_height * $um}]]; set layer M5 }
    south { set location [list [expr {$x * $um}] 0]; set layer M5 }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Chip nets on the reserved tracks
# One net on every reserved M7 track over the block, from a port on the
# north edge of the die to one on the south edge.
set reserved_pitch [expr {$track_pitch * $track_share}]
set half_width [expr {$track_width / 2}]
set port_length [expr {round(0.128 * $dbu)}]
set first [expr {int(ceil(double($block_x0 + $half_width - $track_offset) / $reserved_pitch))}]
set last [expr {int(floor(double($block_x1 - $half_width - $track_offset) / $reserved_pitch))}]
for {set index $first} {$index <= $last} {incr index} {
  set x [expr {$track_offset + $index * $reserved_pitch}]
  set net [odb::dbNet_create $block track_$index]
  $net setSigType SIGNAL
  foreach {side y0 y1 direction} [list north [expr {$die_height - $port_length}] $die_height INPUT \
                                       south 0 $port_length OUTPUT] {
    set bterm [odb::dbBTerm_create $net track_${index}_$side]
    $bterm setIoType $direction
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m7 [expr {$x - $half_width}] $y0 [expr {$x + $half_width}] $y1
    $bpin setPlacementStatus FIRM
  }
}
puts "harness_reserved_track_nets [expr {$last - $first + 1}]"

# Supply ring
# VSS runs inside VDD, 1 um and 2.28 um from the block, on M6 across the
# north and south edges and M7 along the west and east ones, each side
# 0.544 um wide (the widest of the width table) and centred on a track.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set m6 [$tech findLayer M6]
set via [$tech findVia VIA67]
set ring_half [expr {round(0.272 * $dbu)}]
set ring_step [expr {round(1.28 * $dbu)}]
set ring_gap [expr {round(1.0 * $dbu)}]
set m6_y [[$block findTrackGrid $m6] getGridY]
set m6_offset [lindex $m6_y 0]
set m6_pitch [expr {[lindex $m6_y 1] - [lindex $m6_y 0]}]

proc on_track {value offset pitch direction} {
  set steps [expr {double($value - $offset) / $pitch}]
  set steps [expr {$direction > 0 ? int(ceil($steps)) : int(floor($steps))}]
  return [expr {$offset + $steps * $pitch}]
}

set ring [dict create]
set north [on_track [expr {$block_y1 + $ring_gap + $ring_half}] $m6_offset $m6_pitch 1]
set south [on_track [expr {$block_y0 - $ring_gap - $ring_half}] $m6_offset $m6_pitch -1]
set west [on_track [expr {$block_x0 - $ring_gap - $ring_half}] $track_offset $track_pitch -1]
set east [on_track [expr {$block_x1 + $ring_gap + $ring_half}] $track_offset $track_pitch 1]
dict set ring VSS [list $north $south $west $east]
dict set ring VDD [list [expr {$north + $ring_step}] [expr {$south - $ring_step}] \
  [expr {$west - $ring_step}] [expr {$east + $ring_step}]]

set wires [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  dict set wires $net_name $wire
  lassign [dict get $ring $net_name] north south west east
  foreach y [list $north $south] {
    odb::dbSBox_create $wire $m6 [expr {$west - $ring_half}] [expr {$y - $ring_half}] \
      [expr {$east + $ring_half}] [expr {$y + $ring_half}] RING
  }
  foreach x [list $west $east] {
    odb::dbSBox_create $wire $m7 [expr {$x - $ring_half}] [expr {$south - $ring_half}] \
      [expr {$x + $ring_half}] [expr {$north + $ring_half}] RING
  }

  # Corners, four by four cuts
  foreach x [list $west $east] {
    foreach y [list $north $south] {
      foreach dx {-192 -64 64 192} {
        foreach dy {-192 -64 64 192} {
          odb::dbSBox_create $wire $via [expr {$x + $dx}] [expr {$y + $dy}] RING
        }
      }
    }
  }
}

# Stubs
# One M7 stub at each planned strap end, 32 nm into the strap's end square
# and out over both rings to the outer edge of VDD, with one cut onto its
# own ring. Both rails end together, so that no stub ends beside a longer
# one. The stubs follow the plan, not the abstract, so a strap that the
# abstract lacks leaves a stub on nothing.
set outer_north [expr {[lindex [dict get $ring VDD] 0] + $ring_half}]
set outer_south [expr {[lindex [dict get $ring VDD] 1] - $ring_half}]
set end_square [expr {round(0.032 * $dbu)}]
set stubs 0
dict for {net_name strap} $straps {
  lassign $strap first pitch strap_count width
  set wire [dict get $wires $net_name]
  lassign [dict get $ring $net_name] north south
  set half [expr {round($width * $dbu) / 2}]
  for {set index 0} {$index < $strap_count} {incr index} {
    set x [chip_x [expr {round(($first + $index * $pitch) * $dbu)}]]
    odb::dbSBox_create $wire $m7 [expr {$x - $half}] [expr {$block_y1 - $end_square}] \
      [expr {$x + $half}] $outer_north STRIPE
    odb::dbSBox_create $wire $m7 [expr {$x - $half}] $outer_south \
      [expr {$x + $half}] [expr {$block_y0 + $end_square}] STRIPE
    odb::dbSBox_create $wire $via $x $north STRIPE
    odb::dbSBox_create $wire $via $x $south STRIPE
    incr stubs 2
  }
}
puts "harness_supply_stubs $stubs"

# Route
set_routing_layers -signal M2-M7
global_route -critical_nets_percentage 0 -infinite_cap
detailed_route -no_timing -output_drc $out/route_drc.rpt
drt::check_drc -output_file $out/drc.rpt
write_db $out/harness.odb
write_def $out/harness.def

# Shapes for the checks, in database units
set shapes [open $out/shapes.txt w]
puts $shapes "die 0 0 $die_width $die_height"
puts $shapes "block $orientation $block_x0 $block_y0 $block_x1 $block_y1"
foreach pin $off_grid {
  puts $shapes "off_grid [join $pin { }]"
}

proc box_line {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc placed_box {inst box} {
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  lassign [box_line $box] x0 y0 x1 y1
  set w [$master getWidth]
  set h [$master getHeight]
  switch [$inst getOrient] {
    R0 { set b [list $x0 $y0 $x1 $y1] }
    MY { set b [list [expr {$w - $x1}] $y0 [expr {$w - $x0}] $y1] }
    MX { set b [list $x0 [expr {$h - $y1}] $x1 [expr {$h - $y0}]] }
    R180 { set b [list [expr {$w - $x1}] [expr {$h - $y1}] [expr {$w - $x0}] [expr {$h - $y0}]] }
    default { error "[$inst getName] has orientation [$inst getOrient]" }
  }
  lassign $b x0 y0 x1 y1
  list [expr {$x0 + [$bbox xMin]}] [expr {$y0 + [$bbox yMin]}] [expr {$x1 + [$bbox xMin]}] [expr {$y1 + [$bbox yMin]}]
}

# Terminals: every pin shape of every instance and port on a net
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name ne "u_pdec"} {
    puts $shapes "cell $name [box_line [$inst getBBox]]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        puts $shapes "term [$net getName] $name/$pin [$layer getName] [placed_box $inst $box]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $shapes "term [[$bterm getNet] getName] [$bterm getName] [[$box getTechLayer] getName] [box_line $box]"
    }
  }
}

# Wires, each via as a group of its layer boxes
set group 0
proc via_lines {channel net via x_min y_min} {
  global group
  incr group
  set origin_x [expr {$x_min - [[$via getBBox] xMin]}]
  set origin_y [expr {$y_min - [[$via getBBox] yMin]}]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set corners [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
      [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
    puts $channel "via $group $net [$layer getName] $corners"
  }
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set net_name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        via_lines $shapes $net_name [$sbox getTechVia] [$sbox xMin] [$sbox yMin]
      } else {
        puts $shapes "wire $net_name [[$sbox getTechLayer] getName] [box_line $sbox]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      via_lines $shapes $net_name $via [$shape xMin] [$shape yMin]
    } else {
      puts $shapes "wire $net_name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $shapes
puts "harness_layout_done $orientation"
