# Spare cells in clusters that follow the registers, before detailed placement

source [file join [file dirname [info script]] scan_query.tcl]

namespace eval spare {
  variable exclusions {}
  variable inner {}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Registers and functional cells
set registers {}
set functional 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    error "spares.tcl: [$inst getName] is already placed"
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr functional
  if {[scan::is_flop $inst]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $registers] == 0} {
  error "spares.tcl: no placed registers"
}

# Places a cluster may not take
# A cluster keeps SPARE_MARGIN clear of the SRAM halos, the soft blockages
# over the top-line channels, the core edge and the band of the south SRAM
# row. Global route overflows in that band at the SRAMs' pin faces and over
# the SRAMs, so the band is kept clear from SPARE_BAND_SIDE west of the row
# to as far east of it. Beside the band, the registers of the lower corners
# keep clusters of their own.
set margin [expr {round($::env(SPARE_MARGIN) * $dbu)}]
set halo_x [expr {round($::env(SPARE_HALO_X) * $dbu) + $margin}]
set halo_y [expr {round($::env(SPARE_HALO_Y) * $dbu) + $margin}]
set band_top ""
set band_west ""
set band_east ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend spare::exclusions [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  if {[$box yMin] == [$core yMin]} {
    if {$band_top eq "" || [$box yMax] > $band_top} {
      set band_top [$box yMax]
    }
    if {$band_west eq "" || [$box xMin] < $band_west} {
      set band_west [$box xMin]
    }
    if {$band_east eq "" || [$box xMax] > $band_east} {
      set band_east [$box xMax]
    }
  }
}
if {$band_top eq ""} {
  error "spares.tcl: no SRAM stands on the core's south edge"
}
set band_side [expr {round($::env(SPARE_BAND_SIDE) * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare::exclusions [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set spare::inner [list [expr {[$core xMin] + $margin}] [expr {[$core yMin] + $margin}] \
  [expr {[$core xMax] - $margin}] [expr {[$core yMax] - $margin}]]

proc spare::allowed {point} {
  lassign $point x y
  foreach box $spare::exclusions {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

proc spare::clamp {x y} {
  lassign $spare::inner x1 y1 x2 y2
  list [expr {max($x1, min($x, $x2))}] [expr {max($y1, min($y, $y2))}]
}

proc spare::distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Nearest place a cluster may take: the point itself, or a step out of each
# box that holds it to one of the box's edges, repeated where boxes overlap
proc spare::clip {point} {
  set start [spare::clamp {*}$point]
  set front [list $start]
  for {set depth 0} {$depth < 4} {incr depth} {
    set found {}
    foreach candidate $front {
      if {[spare::allowed $candidate]} {
        lappend found $candidate
      }
    }
    if {[llength $found]} {
      set best [lindex $found 0]
      foreach candidate $found {
        if {[spare::distance $candidate $point] < [spare::distance $best $point]} {
          set best $candidate
        }
      }
      return $best
    }
    set next {}
    foreach candidate $front {
      lassign $candidate x y
      foreach box $spare::exclusions {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          lappend next [spare::clamp $x1 $y] [spare::clamp $x2 $y] [spare::clamp $x $y1] [spare::clamp $x $y2]
        }
      }
    }
    set front [lsort -unique $next]
  }
  error "spares.tcl: no place for a cluster near $point (database units)"
}

# Registers cut in groups of equal count, across the wider side each time,
# one group a cluster
proc spare::centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc spare::groups {points count} {
  if {$count == 1 || [llength $points] < 2} {
    return [list [spare::centroid $points]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $points] * double($first) / $count)}]
  concat [spare::groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [spare::groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Cluster contents: kind, master, count
# Sixteen cells: the ECO gates, two drives of inverter and buffer, both
# ties, the two delay cells that hold repair uses most, and two scan flops.
set contents {
  nand2 NAND2x1 2  nor2 NOR2x1 2  aoi22 AOI22x1 1  oai22 OAI22x1 1
  invx1 INVx1 1  invx2 INVx2 1  bufx2 BUFx2 1  bufx4 BUFx4 1
  hb4 HB4xp67 1  hb1 HB1xp67 1  tiehi TIEHIx1 1  tielo TIELOx1 1
  sdfh SDFHx1 2
}
set per_cluster [tcl::mathop::+ {*}[lmap {kind master count} $contents {set count}]]

# The band's box reaches out by a cluster's own width beside its site, so
# that no cell of a cluster on its west or east edge stands in the band. A
# cluster is four rows of four cells, starting cluster_offset west of its
# site.
set db [ord::get_db]
set cluster_offset [expr {round(1.2 * $dbu)}]
set cluster_masters {}
foreach {kind master count} $contents {
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_masters [$db findMaster ${master}_ASAP7_75t_L]
  }
}
set cluster_width 0
for {set first 0} {$first < [llength $cluster_masters]} {incr first 4} {
  set row_width 0
  foreach master [lrange $cluster_masters $first [expr {$first + 3}]] {
    incr row_width [$master getWidth]
  }
  set cluster_width [expr {max($cluster_width, $row_width)}]
}
lappend spare::exclusions [list [expr {$band_west - $band_side - $margin - ($cluster_width - $cluster_offset)}] [$core yMin] \
  [expr {$band_east + $band_side + $margin + $cluster_offset}] [expr {$band_top + $margin}]]

# Cluster sites
# A register in the band counts at the nearest place that may hold a
# cluster, so the band's registers draw their clusters to its edge. A group
# centroid that falls in a halo is clipped too, and one that lands within
# SPARE_MARGIN of a site already taken is dropped.
set places [lmap register $registers {spare::clip $register}]
set planned [expr {max(1, round($::env(SPARE_SHARE) / 100.0 * $functional / $per_cluster))}]
set sites {}
foreach point [spare::groups $places $planned] {
  set site [spare::clip $point]
  set near 0
  foreach other $sites {
    if {[spare::distance $site $other] < $margin} {
      set near 1
    }
  }
  if {!$near} {
    lappend sites $site
  }
}
set from_groups [llength $sites]

# Reach, measured from the same places
set reach [expr {$::env(SPARE_REACH) * $dbu}]
proc spare::nearest {sites point} {
  set best ""
  foreach site $sites {
    set length [spare::distance $site $point]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}
foreach point $places {
  if {[spare::nearest $sites $point] > $reach} {
    lappend sites $point
  }
}
set worst 0
set worst_outside 0
foreach register $registers {
  set length [spare::nearest $sites $register]
  set worst [expr {max($worst, $length)}]
  if {[spare::allowed $register]} {
    set worst_outside [expr {max($worst_outside, $length)}]
  }
}
puts [format "Spare clusters: %d planned for %d functional cells, %d from the register groups, %d added for reach, %d in all" \
  $planned $functional $from_groups [expr {[llength $sites] - $from_groups}] [llength $sites]]
puts [format "Spare reach: %.1f um at worst over %d registers, %.1f um outside the excluded places" \
  [expr {$worst / $dbu}] [llength $registers] [expr {$worst_outside / $dbu}]]

# Clusters numbered from north to south, west to east
set clock [[$block findBTerm clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sites [lsort -integer -index 0 $sites]
set sites [lsort -integer -decreasing -index 1 $sites]
set number 0
set gates {}
set ties {}
foreach site $sites {
  set prefix [format spare_c%02d $number]
  lassign $site site_x site_y

  # four rows of four cells, centred on the site
  set cells {}
  foreach {kind master count} $contents {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] ${prefix}_${kind}_$index]
      lappend cells $inst
    }
  }
  set tie [$block findInst ${prefix}_tielo_0]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  lappend ties $tie_net
  set row_y [expr {[$core yMin] + round(($site_y - [$core yMin]) / double($row_height) - 2) * $row_height}]
  set position 0
  foreach inst $cells {
    if {$position % 4 == 0} {
      set x [expr {$site_x - $cluster_offset}]
      set y [expr {$row_y + ($position / 4) * $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    incr position

    # inputs tied low, outputs open, the flops on clk
    foreach mterm [scan::signal_mterms [$inst getMaster] INPUT] {
      if {[$mterm getName] eq "CLK"} {
        [$inst findITerm CLK] connect $clock
      } else {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    if {![scan::is_flop $inst]} {
      lappend gates [$inst getName]
    }
  }
  incr number
}

# Metal revision
# Each of the RTL's METAL_REVISION_BITS tie cells (TIELO today) gets a spare
# TIEHI beside it, so that a metal change can move the bit to the other
# value without a base-layer change. A bit's cell is the one tie cell inside
# its wrapper, u_regs.u_metal_revision_N, whose name may keep the netlist's
# backslashes.
set revision_bits $::env(METAL_REVISION_BITS)
set partners 0
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set wrapper u_regs.u_metal_revision_$bit
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $wrapper.* [string map {\\ {}} [$inst getName]]]
        && [string match TIE* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "spares.tcl: [llength $found] tie cells in $wrapper, not one"
  }
  set cell [lindex $found 0]
  set partner [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] spare_metal_revision_${bit}_tiehi]
  lassign [$cell getLocation] x y
  $partner setLocation [expr {$x + [[$cell getMaster] getWidth]}] $y
  $partner setPlacementStatus PLACED
  lappend gates [$partner getName]
  incr partners
}
puts "Metal revision cells with a spare TIEHI beside them: $partners of $revision_bits"

# supplies by the grid's own rules
global_connect

# The tree builder stops at a dont_touch flop (ODB-0370), so the flops stay
# free and take clk from the tree like any register.
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets [lmap net $ties {$net getName}]]
puts "Spare cells: [expr {$number * $per_cluster}] in $number clusters, [llength $gates] of them dont_touch"
