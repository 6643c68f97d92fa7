# Reserved M7 tracks and the scan flop swap

source [file join [file dirname [info script]] scan_query.tcl]

set block [ord::get_db_block]

# Reserved M7 tracks
source [file join [file dirname [info script]] reserved_tracks.tcl]

# Scan flop swap
# Both stages of every pdec_sync stay plain flops and out of the chains.
# Flops with an asynchronous reset (the reset synchronizers and the
# port-gating reset flops) have no scan twin and are not candidates.
set synchronizers [scan::synchronizers $block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $scan::swap_pattern [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $synchronizers $name]} {
    incr kept
    continue
  }
  regexp {^DFFHQN?x([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[scan::output_iterm $inst] getNet]
  set inverting [expr {[$inst findITerm QN] ne "NULL"}]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable

  # SDFH has only QN, so a flop with Q gets an inverter behind it. The
  # register keeps its polarity, which the equivalence check needs.
  if {$output eq "NULL"} {
    set qn [odb::dbNet_create $block ${name}_qn]
  } elseif {$inverting} {
    set qn $output
  } else {
    set qn [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx3_ASAP7_75t_$flavor] ${name}_q_inverter]
    [$inverter findITerm A] connect $qn
    [$inverter findITerm Y] connect $output
  }
  [$flop findITerm QN] connect $qn

  # SI holds the flop's own output until the chains are stitched, which is
  # functional while scan_en is low.
  [$flop findITerm SI] connect $qn
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept synchronizer stages kept"

# Adders off the port paths
source [file join [file dirname [info script]] port_adders.tcl]
