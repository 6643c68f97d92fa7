# LEF abstract of the routed block, with M7 drawn as routed

set views $::env(VIEW_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

# The abstract closes every layer that the block uses, M7 too, where the chip
# top owns every third track. Its M7 obstruction is therefore replaced by the
# signal wires and via landings that the block has on M7. The supply straps
# stay pins only, so that the chip grid can land on their ends, and the
# reserved-track blockages are left out because they are no metal.
write_abstract_lef -bloat_occupied_layers $views/abstract_closed.lef

set shapes [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      if {[$shape getTechLayer] eq $m7} {
        dict set shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
    set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        dict set shapes [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
          [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]] 1
      }
    }
  }
}
puts "abstract_m7_obstructions [dict size $shapes]"

# Splice the M7 obstruction into the written abstract
proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set m7_lines [list "    LAYER M7 ;"]
foreach box [lsort -dictionary [dict keys $shapes]] {
  lappend m7_lines "     RECT  [join [lmap value $box {microns $value}] { }] ;"
}

set input [open $views/abstract_closed.lef]
set lines [split [read $input] "\n"]
close $input

set output_lines {}
set section ""
set spliced 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$section eq ""} {
    if {$keyword eq "OBS"} {
      set section obs
    }
    lappend output_lines $line
    continue
  }
  if {$keyword eq "LAYER" || $keyword eq "END"} {
    if {$section eq "m7"} {
      set section obs
    }
    if {$keyword eq "LAYER" && [lindex $words 1] eq "M7"} {
      set section m7
      continue
    }
    if {$keyword eq "END" && !$spliced} {
      lappend output_lines {*}$m7_lines
      set spliced 1
    }
    if {$keyword eq "END"} {
      set section done
    }
  }
  if {$section ne "m7"} {
    lappend output_lines $line
  }
}
if {!$spliced} {
  puts stderr "abstract_closed.lef has no obstruction section to splice M7 into"
  exit 1
}

set output [open $views/pdec.lef w]
puts -nonewline $output [join $output_lines "\n"]
close $output
