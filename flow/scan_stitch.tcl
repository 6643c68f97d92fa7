# Scan chains stitched by location after the first global placement

source [file join [file dirname [info script]] scan_query.tcl]

set block [ord::get_db_block]

# Scan flops by clock domain
# Spare flops stay off the chains, should they exist by now.
set flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp $scan::scan_pattern [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set domain [scan::domain $inst]
  if {![dict exists $scan::chain_plan $domain]} {
    error "scan_stitch.tcl: [$inst getName] is clocked by '$domain', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
}

# Serpentine order inside one strip: bands from north to south, each swept
# west to east and back. The band height suits the strip's flop density.
proc serpentine {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1)
                  * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
  set band [expr {max(1, int(sqrt(3.0 * $area / [llength $members])))}]
  set top [tcl::mathfunc::max {*}$ys]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {int(($top - $y) / $band)}]
    set sweep [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $sweep $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $ordered {lindex $entry 2}]
}

proc port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  return $bterm
}

# The RTL ties each scan output low, through a tie cell and perhaps a port
# buffer. Those go, and a buffer behind the chain's last flop drives the
# port instead.
proc remove_tie {net name} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^TIE(LO|HI)x} [$master getName]]} {
      odb::dbInst_destroy $inst
      return
    }
    if {![scan::is_repeater $master]} {
      error "scan_stitch.tcl: $name is driven by [$inst getName], not by a tie cell"
    }
    set input [[$inst findITerm [[lindex [scan::signal_mterms $master INPUT] 0] getName]] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$input getBTerms]]} {
      return
    }
    set net $input
  }
}

proc connect_scan_out {block index qn flavor location} {
  set name "scan_out\[$index\]"
  set bterm [port $block $name]
  set net [$bterm getNet]
  set shared 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set shared 1
      }
    }
  }
  if {$net ne "NULL" && ($shared || [llength [$net getBTerms]] > 1)} {
    $bterm disconnect
    set net "NULL"
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_out${index}_chain]
    $bterm connect $net
  }
  remove_tie $net $name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavor] scan_out${index}_buffer]
  [$buffer findITerm A] connect $qn
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# Chains per domain: 0 to 7 on clk, 8 on fab_clk, 9 on rp_clk
# A domain with several chains is cut into strips of equal flop count from
# west to east, so that lengths differ by one flop at most.
set chains [dict create]
dict for {domain indexes} $scan::chain_plan {
  if {![dict exists $flops $domain]} {
    error "scan_stitch.tcl: no scan flops on $domain"
  }
  set members [lsort -integer -index 1 [dict get $flops $domain]]
  set total [llength $members]
  set count [llength $indexes]
  set start 0
  foreach index $indexes {
    set end [expr {$start + ($total - $start) / $count}]
    set order [serpentine [lrange $members $start [expr {$end - 1}]]]

    # A chain must not end on a flop that samples another clock domain
    # directly, as a synchronizer's first stage does: the nearest flop
    # before it that does not takes the last place.
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      if {![scan::crossing_fed [lindex $order $last]]} {
        break
      }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    dict set chains $index [list $domain $order]
    set start $end
    incr count -1
  }
}

# Stitching
# Every SDFH has only QN, so each stage inverts what it shifts. scan_en
# reaches every SE as one net here, and placement repair buffers it into a
# tree as it does any net beyond its fanout and slew limits.
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {index chain} $chains {
  lassign $chain domain members
  set previous [port $block "scan_in\[$index\]"]
  set previous_net [$previous getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $previous connect $previous_net
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      [$inst findITerm SE] disconnect
      [$inst findITerm SE] connect $scan_enable
    }
    set previous_net [[$inst findITerm QN] getNet]
  }
  set last [lindex $members end]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$last getMaster] getName] -> flavor
  connect_scan_out $block $index $previous_net $flavor [$last getLocation]
  puts [format "Chain %d (%s): %d flops" $index $domain [llength $members]]
}

# Chain list for the shift simulation
if {[info exists ::env(SCAN_CHAINS)]} {
  set path $::env(SCAN_CHAINS)
} else {
  set path $::env(RESULTS_DIR)/scan_chains.tsv
}
set out [open $path w]
puts $out "# generated by flow/scan_stitch.tcl: one line a flop, scan_in\[chain\] first; every stage inverts (QN)"
puts $out "chain\tdomain\tposition\tinstance"
dict for {index chain} $chains {
  lassign $chain domain members
  set position 0
  foreach inst $members {
    puts $out "$index\t$domain\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $out
puts "Scan chains written to $path"
