# North and south pins onto free M7 tracks

# The die is 0.192n + 0.032 um wide, so a copy mirrored about its vertical
# axis keeps the M7 track grid, but it is 32 nm over a multiple of the 48 nm
# M5 pitch, and a mirrored M5 pin lands 8 nm beside the chip's M5 track. The
# pins that place_pins put on the north and south edges on M5 are therefore
# moved to the nearest M7 track that is neither reserved for the chip top
# (every third) nor taken by a supply strap. Their order stays as placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set m7_offset [expr {round(0.016 * $dbu)}]
set m7_pitch [expr {round(0.064 * $dbu)}]

# M7 tracks taken by the straps
set taken [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m7} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        dict set taken [expr {($centre - $m7_offset) / $m7_pitch}] 1
      }
    }
  }
}
if {[dict size $taken] == 0} {
  error "pins_m7.tcl: no M7 straps found"
}

set last_track [expr {([$die xMax] - $m7_offset) / $m7_pitch}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  if {[$box getTechLayer] ne $m5} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] == [$die yMax] ? [$die yMax] : [$die yMin]}]

  # nearest free track not yet used, searched outwards
  set nearest [expr {round(double($x - $m7_offset) / $m7_pitch)}]
  set track ""
  for {set step 0} {$step < 12} {incr step} {
    foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
      if {$track eq "" && $index >= 0 && $index <= $last_track && $index % 3 != 0 && ![dict exists $taken $index]} {
        set track $index
      }
    }
    if {$track ne ""} {
      break
    }
  }
  if {$track eq ""} {
    error "pins_m7.tcl: no free M7 track near [$bterm getName]"
  }
  dict set taken $track 1

  set track_x [expr {($m7_offset + $track * $m7_pitch) / double($dbu)}]
  place_pin -pin_name [$bterm getName] -layer M7 -location [list $track_x [expr {$y / double($dbu)}]] \
    -force_to_die_boundary
  incr moved
}
puts "pins_m7: $moved north and south pins moved to free M7 tracks"
