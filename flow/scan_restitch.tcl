# Scan chains reordered by clock leaf once the tree stands

# Flops that share a clock leaf see almost no skew between them, so a chain
# link inside a leaf needs no hold padding in shift. Each chain keeps its
# flops, its first and its last, and the middle is gathered by leaf in the
# order the leaves first appear, so the location order survives inside a leaf.

source [file join [file dirname [info script]] scan_query.tcl]

set block [ord::get_db_block]

# Scan inputs reached from a net through buffers and inverters
proc scan_inputs {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[scan::is_repeater [$inst getMaster]] && ![string match scan_out* [$inst getName]]} {
        set output [lindex [scan::signal_mterms [$inst getMaster] OUTPUT] 0]
        lappend queue [[$inst findITerm [$output getName]] getNet]
      }
    }
  }
  return $found
}

# Buffers left driving nothing once a link moves
proc remove_dangling {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]]} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![scan::is_repeater [$driver getMaster]]} {
      return
    }
    set input [lindex [scan::signal_mterms [$driver getMaster] INPUT] 0]
    set next [[$driver findITerm [$input getName]] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# Chains as stitched
set chains [dict create]
dict for {domain indexes} $scan::chain_plan {
  foreach index $indexes {
    set members {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
      set inputs [scan_inputs $net]
      if {[llength $inputs] == 0} {
        break
      }
      if {[llength $inputs] > 1} {
        error "scan_restitch.tcl: chain $index forks after [llength $members] flops"
      }
      set inst [[lindex $inputs 0] getInst]
      if {[string match spare_* [$inst getName]]} {
        error "scan_restitch.tcl: chain $index reaches the spare flop [$inst getName]"
      }
      lappend members $inst
      set net [[scan::output_iterm $inst] getNet]
    }
    dict set chains $index [list $domain $members]
  }
}

# Reorder and stitch again
dict for {index chain} $chains {
  lassign $chain domain members
  set middle [lrange $members 1 end-1]
  set rank [dict create]
  foreach inst $middle {
    if {![dict exists $rank [leaf $inst]]} {
      dict set rank [leaf $inst] [dict size $rank]
    }
  }
  set keyed {}
  set position 0
  foreach inst $middle {
    lappend keyed [list [dict get $rank [leaf $inst]] $position $inst]
    incr position
  }
  set ordered [concat [list [lindex $members 0]] \
    [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}] \
    [list [lindex $members end]]]

  set before 0
  set after 0
  for {set k 1} {$k < [llength $members]} {incr k} {
    if {[leaf [lindex $members $k]] ne [leaf [lindex $members [expr {$k - 1}]]]} { incr before }
    if {[leaf [lindex $ordered $k]] ne [leaf [lindex $ordered [expr {$k - 1}]]]} { incr after }
  }

  for {set k 1} {$k < [llength $ordered]} {incr k} {
    set inst [lindex $ordered $k]
    set previous [[scan::output_iterm [lindex $ordered [expr {$k - 1}]]] getNet]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old eq $previous} {
      continue
    }
    $si disconnect
    $si connect $previous
    remove_dangling $old
  }
  dict set chains $index [list $domain $ordered]
  puts [format "Chain %d (%s): %d flops, links across leaves %d before, %d after" \
    $index $domain [llength $ordered] $before $after]
}

# Lockup flops on the rp_clk chain
# rp_clk keeps 300 ps of hold uncertainty in shift, which took about eleven
# hold buffers a link. A falling-edge flop in each link moves the capture
# half a shift period away from the launch on both sides, so the link needs
# no padding and the chain still shifts one bit a cycle. It inverts, as the
# scan flops do, and the shift simulation traces through it.
set lockup_master [[ord::get_db] findMaster DFFLQNx1_ASAP7_75t_L]
set lockups 0
dict for {index chain} $chains {
  lassign $chain domain members
  if {$domain ne "rp_clk"} {
    continue
  }
  foreach inst [lrange $members 1 end] {
    set si [$inst findITerm SI]
    set link [$si getNet]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
    set net [odb::dbNet_create $block scan_lockup_net_$lockups]
    [$lockup findITerm D] connect $link
    [$lockup findITerm CLK] connect [[$inst findITerm CLK] getNet]
    $si disconnect
    [$lockup findITerm QN] connect $net
    $si connect $net
    lassign [$inst getLocation] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    incr lockups
  }
}
puts "Lockup flops on rp_clk links: $lockups"

# Chain list for the shift simulation, as stitched now
set out [open $::env(RESULTS_DIR)/4_scan_chains.tsv w]
puts $out "# generated by flow/scan_restitch.tcl: one line a flop, scan_in\[chain\] first; every stage inverts (QN)"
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
