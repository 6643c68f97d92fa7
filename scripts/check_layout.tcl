# Floorplan and scan targets on a placed (or later) DEF and the flow's settings
#
# Runs in the router's or OpenROAD's Tcl on the flow's variables (TECH_LEF,
# SC_LEF, ADDITIONAL_LEFS, DIE_AREA, CORE_AREA, MAX_ROUTING_LAYER,
# MACRO_ROWS_HALO_X and _Y, IO_PLACER_H and _V). CHECK_DEF names the layout
# (default WORK_HOME/3_place.def) and SCAN_CHAINS the chain list (default
# RESULTS_DIR/scan_chains.tsv). Prints each miss and exits 1 on any.

source [file join [file dirname [info script]] .. flow scan_query.tcl]

set misses 0
proc miss {check text} {
  global misses
  incr misses
  puts "MISS $check: $text"
}

proc pass {check text} {
  puts "ok   $check: $text"
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MISS setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc um {value} {
  format %.3f [expr {$value / 1000.0}]
}

read_lef [need TECH_LEF]
read_lef [need SC_LEF]
foreach lef [need ADDITIONAL_LEFS] {
  read_lef $lef
}
if {![info exists ::env(CHECK_DEF)] && [info exists ::env(WORK_HOME)]} {
  set ::env(CHECK_DEF) $::env(WORK_HOME)/3_place.def
}
if {![info exists ::env(SCAN_CHAINS)] && [info exists ::env(RESULTS_DIR)]} {
  set ::env(SCAN_CHAINS) $::env(RESULTS_DIR)/scan_chains.tsv
}
read_def [need CHECK_DEF]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != 1000} {
  puts "MISS setup: the checks count in nm and the DEF has $dbu units a micron"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Settings
set max_layer [need MAX_ROUTING_LAYER]
if {$max_layer eq "M7"} {
  pass settings "MAX_ROUTING_LAYER is M7"
} else {
  miss settings "MAX_ROUTING_LAYER is $max_layer, not M7"
}
if {[need IO_PLACER_V] ne "M5"} {
  miss settings "north and south pins go on [need IO_PLACER_V], not M5"
}
foreach layer [need IO_PLACER_H] {
  if {$layer ni {M4 M6}} {
    miss settings "east and west pins may go on $layer, which is neither M4 nor M6"
  }
}

lassign [lmap value [need DIE_AREA] {expr {round($value * 1000)}}] die_x1 die_y1 die_x2 die_y2
lassign [lmap value [need CORE_AREA] {expr {round($value * 1000)}}] core_x1 core_y1 core_x2 core_y2
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $die_x1 $die_y1 $die_x2 $die_y2]} {
  miss outline "the DEF's die is not DIE_AREA"
}
if {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ne [list $core_x1 $core_y1 $core_x2 $core_y2]} {
  miss outline "the rows span [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]], not CORE_AREA"
}
# Mirrored copies keep the top's reserved M7 tracks only on a die 192n + 32 nm wide.
set die_width [expr {$die_x2 - $die_x1}]
if {$die_x1 != 0 || ($die_width - 32) % 192 != 0} {
  miss outline "die width [um $die_width] um is not 0.192n + 0.032 um from x = 0"
} else {
  pass outline "die [um $die_width] x [um [expr {$die_y2 - $die_y1}]] um, width 0.192 * [expr {($die_width - 32) / 192}] + 0.032 um"
}
set aspect [expr {double($core_x2 - $core_x1) / ($core_y2 - $core_y1)}]
if {$aspect < 1.4 || $aspect > 1.6} {
  miss outline [format "core aspect %.3f is outside 1.4 to 1.6" $aspect]
}

# Utilization
# Cells, taps and SRAMs over the core, without fill and decap cells. The
# floorplan starts at 50%, and placement adds about a tenth to the cell area.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100 * $cell_area / (double([$core dx]) * [$core dy])}]
if {$utilization < 45 || $utilization > 60} {
  miss utilization [format "%.1f%% is outside 45%% to 60%%" $utilization]
} else {
  pass utilization [format "%.1f%%" $utilization]
}

# Macro placement
set row_srams {}
set stage_srams {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {lappend row_srams $inst}
    fakeram7_64x256 {lappend stage_srams $inst}
    default {miss macros "unexpected macro [$inst getName]"}
  }
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
    miss macros "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss macros "[$inst getName] leaves the core"
  }
  # Signal pins on the M4 track grid (offset 12 nm, pitch 48 nm)
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - 12) % 48 != 0} {
      miss macros "[$inst getName] pin [[$iterm getMTerm] getName] is off the M4 tracks"
    }
    break
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])
        && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      miss macros "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $row_srams] != 10 || [llength $stage_srams] != 2} {
  miss macros "found [llength $row_srams] top-line and [llength $stage_srams] staging SRAMs, not 10 and 2"
}

# Top-line pairs: bank 0 mirrored on the left, bank 1 on the right, pins
# facing a channel of 8 um or more, every macro flush with the core's north
# edge or with the row above it
set pairs [dict create]
foreach inst $row_srams {
  if {[regexp -nocase {slice\D{0,2}([0-9]+)} [$inst getName] -> slice]
      && [regexp -nocase {bank\D{0,2}([0-9]+)} [$inst getName] -> bank]} {
    dict set pairs $slice $bank $inst
  } else {
    miss macros "no slice and bank in [$inst getName]"
  }
}
set tops [lsort -integer -unique [lmap inst $row_srams {[$inst getBBox] yMax}]]
if {[llength $tops] && [lindex $tops end] != [$core yMax]} {
  miss macros "the top-line row stands [um [expr {[$core yMax] - [lindex $tops end]}]] um below the core's north edge"
}
dict for {slice banks} $pairs {
  if {![dict exists $banks 0] || ![dict exists $banks 1]} {
    miss orientation "slice $slice lacks a bank"
    continue
  }
  set left [dict get $banks 0]
  set right [dict get $banks 1]
  set channel [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    miss orientation "slice $slice: bank 0 is [$left getOrient] and bank 1 [$right getOrient], not MY and R0"
  } elseif {$channel < 8000} {
    miss keepout "slice $slice: channel of [um $channel] um, under 8 um, or the banks are swapped"
  } elseif {[[$left getBBox] yMin] != [[$right getBBox] yMin]} {
    miss macros "slice $slice: the two banks do not stand level"
  } else {
    pass orientation "slice $slice: MY and R0 about a [um $channel] um channel"
  }
  # A soft blockage keeps the placer out of the channel.
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= [[$left getBBox] xMax] && [$box xMax] >= [[$right getBBox] xMin]} {
      set covered 1
    }
  }
  if {!$covered} {
    miss keepout "slice $slice: no soft blockage over the channel"
  }
}

# Staging pair: back to back at the centre of the south edge, pins outwards
if {[llength $stage_srams] == 2} {
  set stage_srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $stage_srams]
  lassign $stage_srams left right
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  if {[$left getOrient] ne "R0" || [$right getOrient] ne "MY"} {
    miss orientation "staging SRAMs are [$left getOrient] and [$right getOrient], not R0 and MY"
  } else {
    pass orientation "staging SRAMs R0 and MY, pins outwards"
  }
  if {[[$left getBBox] yMin] != [$core yMin] || [[$right getBBox] yMin] != [$core yMin]} {
    miss macros "staging SRAMs are not flush with the core's south edge"
  }
  if {abs([[$left getBBox] xMax] - $centre) > 100 || [[$left getBBox] xMax] != [[$right getBBox] xMin]} {
    miss macros "staging SRAMs do not abut at the core's centre"
  }
}

# Halos: no standard cell's centre within the rows' keep-out around an SRAM
set halo_x [expr {round([need MACRO_ROWS_HALO_X] * 1000)}]
set halo_y [expr {round([need MACRO_ROWS_HALO_Y] * 1000)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set m [$macro getBBox]
    if {$x > [$m xMin] - $halo_x && $x < [$m xMax] + $halo_x
        && $y > [$m yMin] - $halo_y && $y < [$m yMax] + $halo_y} {
      if {$intruders < 10} {
        miss keepout "[$inst getName] stands in the halo of [$macro getName]"
      }
      incr intruders
      break
    }
  }
}
if {$intruders == 0} {
  pass keepout "no cell within [um $halo_x] x [um $halo_y] um of an SRAM"
} elseif {$intruders > 10} {
  miss keepout "[expr {$intruders - 10}] more cells stand in SRAM halos"
}

# Reserved M7 tracks
# Track k of M7 lies at 16 + 64k nm from the die's west edge, and every k
# divisible by three belongs to the top. A shape of ours must keep the
# minimum spacing from the top's wire there: its edges must stay 48 nm from
# the track's centre line.
set m7 [$tech findLayer M7]
set keep_clear [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
proc reserved_hit {x1 x2 keep_clear} {
  set first [expr {int(ceil(($x1 - $keep_clear - 16) / 192.0))}]
  for {set k $first} {16 + 192 * $k < $x2 + $keep_clear} {incr k} {
    set centre [expr {16 + 192 * $k}]
    if {$x2 > $centre - $keep_clear && $x1 < $centre + $keep_clear} {
      return $centre
    }
  }
  return ""
}

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend blocked [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set expected 0
set unblocked {}
for {set centre 16} {$centre + 16 <= [$die xMax]} {incr centre 192} {
  incr expected
  if {$centre ni $blocked} {
    lappend unblocked [um $centre]
  }
}
if {[llength $unblocked]} {
  miss tracks "[llength $unblocked] reserved M7 tracks have no full-height blockage, the first at x = [lindex $unblocked 0]"
} else {
  pass tracks "$expected reserved M7 tracks blocked"
}

# Layers: nothing above M7, and no M7 shape on a reserved track
set m7_level [$m7 getRoutingLevel]
proc layer_above {layer m7_level} {
  if {[$layer getType] eq "ROUTING"} {
    return [expr {[$layer getRoutingLevel] > $m7_level}]
  }
  if {[$layer getType] eq "CUT"} {
    set below [$layer getLowerLayer]
    return [expr {$below ne "NULL" && [$below getRoutingLevel] >= $m7_level}]
  }
  return 0
}

set layer_misses 0
proc shape_check {what layer x1 x2} {
  global layer_misses m7_level keep_clear
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $m7_level} {
    return
  }
  if {[layer_above $layer $m7_level]} {
    incr layer_misses
    if {$layer_misses <= 10} {
      miss layers "$what on [$layer getName]"
    }
  } elseif {[$layer getName] eq "M7"} {
    set centre [reserved_hit $x1 $x2 $keep_clear]
    if {$centre ne ""} {
      incr layer_misses
      if {$layer_misses <= 10} {
        miss layers "$what on M7 ([um $x1] to [um $x2]) meets the reserved track at [um $centre]"
      }
    }
  }
}

# Only the boxes of a via on M7 or above matter here, so they are listed
# once for each via definition.
set via_boxes [dict create]
proc upper_boxes {via} {
  global via_boxes m7_level
  if {![dict exists $via_boxes $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M7" || [layer_above $layer $m7_level]} {
        lappend boxes [list $layer [$box xMin] [$box xMax]]
      }
    }
    dict set via_boxes $via $boxes
  }
  return [dict get $via_boxes $via]
}

proc via_check {what via x} {
  foreach box [upper_boxes $via] {
    lassign $box layer x1 x2
    shape_check $what $layer [expr {$x + $x1}] [expr {$x + $x2}]
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        via_check "[$net getName] via" $via [lindex [$box getViaXY] 0]
      } else {
        shape_check "[$net getName] wire" [$box getTechLayer] [$box xMin] [$box xMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          via_check "[$net getName] via" $via [lindex [$shape getViaXY] 0]
        } else {
          shape_check "[$net getName] wire" [$shape getTechLayer] [$shape xMin] [$shape xMax]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      shape_check "pin [$bterm getName]" [$box getTechLayer] [$box xMin] [$box xMax]
    }
  }
}
if {$layer_misses == 0} {
  pass layers "nothing above M7 and no M7 shape near a reserved track"
} elseif {$layer_misses > 10} {
  miss layers "[expr {$layer_misses - 10}] more shapes above M7 or on reserved tracks"
}

# Pin sides
set sides {
  north M7 {rp_* clk rst_n scan_*}
  south M7 {fab_*}
  east {M4 M6} {mv_* ipm_* bs_*}
  west {M4 M6} {syn_*}
}
set pin_misses 0
set pins_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {edge layers patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
        set allowed $layers
        break
      }
    }
    if {$side ne ""} {
      break
    }
  }
  if {$side eq ""} {
    incr pin_misses
    miss pins "$name belongs to no interface"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIXED FIRM LOCKED}} {
    incr pin_misses
    miss pins "$name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
        south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
        east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
        west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
      }
      if {!$on_edge || $layer ni $allowed} {
        incr pin_misses
        miss pins "$name is on $layer at ([um [$box xMin]], [um [$box yMin]]), not on the $side edge on [join $allowed { or }]"
      }
    }
  }
  incr pins_checked
}
if {$pin_misses == 0} {
  pass pins "$pins_checked signal pins on their interface's edge and layer"
}

# Scan chains
set chain_file [need SCAN_CHAINS]
if {![file readable $chain_file]} {
  miss chains "cannot read $chain_file"
} else {
  set chains [dict create]
  set handle [open $chain_file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "chain*" $line]} {
      continue
    }
    lassign [split $line \t] index domain position name
    dict lappend chains $index [list $domain $name]
  }
  close $handle

  set synchronizers [scan::synchronizers $block]
  set on_chain [dict create]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7 8 9}} {
    miss chains "chains [lsort -integer [dict keys $chains]], not 0 to 9"
  }
  set lengths [dict create]
  dict for {index members} $chains {
    set expected_domain ""
    dict for {domain indexes} $scan::chain_plan {
      if {$index in $indexes} {
        set expected_domain $domain
      }
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set inst "NULL"
    foreach member $members {
      lassign $member domain name
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        miss chains "chain $index: no instance $name"
        set previous "NULL"
        continue
      }
      dict incr on_chain $name
      if {$domain ne $expected_domain || [scan::domain $inst] ne $expected_domain} {
        miss chains "chain $index: $name is on [scan::domain $inst], the chain on $expected_domain"
      }
      if {[dict exists $synchronizers [$inst getName]]} {
        miss chains "chain $index: $name is synchronizer stage [dict get $synchronizers [$inst getName]]"
      }
      set si [$inst findITerm SI]
      if {$si eq "NULL" || $previous eq "NULL" || [scan::source $previous] eq ""
          || [scan::source [$si getNet]] ne [scan::source $previous]} {
        miss chains "chain $index: $name is not fed by the element before it"
      }
      set se [$inst findITerm SE]
      if {$se eq "NULL" || [scan::source [$se getNet]] ne [$block findBTerm scan_en]} {
        miss chains "chain $index: $name's SE does not come from scan_en"
      }
      set previous [[scan::output_iterm $inst] getNet]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$previous eq "NULL" || [scan::source [$out getNet]] ne [scan::source $previous]} {
      miss chains "chain $index: scan_out\[$index\] is not driven by the last flop"
    }
    if {$inst ne "NULL" && (([dict exists $synchronizers [$inst getName]]
        && [dict get $synchronizers [$inst getName]] == 1) || [scan::crossing_fed $inst])} {
      miss chains "chain $index ends on [lindex $members end 1], which samples another clock domain"
    }
    dict lappend lengths $expected_domain [llength $members]
  }
  dict for {domain counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 1} {
      miss chains "$domain chains differ by $spread flops ($counts)"
    } else {
      pass chains "$domain: [llength $counts] chain(s) of $counts flops"
    }
  }

  # Every functional flop is on exactly one chain; only synchronizer stages
  # and spare flops stay out.
  set off_chain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $scan::scan_pattern $master] || [regexp $scan::swap_pattern $master]} {
      if {[dict exists $synchronizers [$inst getName]] || [string match spare_* $name]} {
        continue
      }
      if {![dict exists $on_chain $name]} {
        incr off_chain
        if {$off_chain <= 10} {
          miss chains "$name ($master) is on no chain"
        }
      }
    }
  }
  dict for {name count} $on_chain {
    if {$count > 1} {
      miss chains "$name is on $count chain places"
    }
  }
  if {$off_chain > 10} {
    miss chains "[expr {$off_chain - 10}] more flops are on no chain"
  }
}

# Spare cells
# Every spare input is tied to a TIELO of the spares, every spare output but
# the ties' is open, spare flops run on clk and stay off the chains, and no
# spare stands in the band of the south SRAM row.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
      return [expr {[string match spare_* [$driver getName]] && [string match TIELO* [[$driver getMaster] getName]]}]
    }
  }
  return 0
}

proc open_output {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach other [$net getITerms] {
    if {$other ne $iterm && [$other isInputSignal]} {
      return 0
    }
  }
  expr {[llength [$net getBTerms]] == 0}
}

set band_top ""
foreach inst $stage_srams {
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin] && ($band_top eq "" || [$box yMax] > $band_top)} {
    set band_top [$box yMax]
  }
}
set spare_kinds [dict create]
set clusters [dict create]
set spare_flops 0
set spare_misses 0
proc spare_miss {text} {
  global spare_misses
  incr spare_misses
  if {$spare_misses <= 10} {
    miss spares $text
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict incr spare_kinds $master
  if {[regexp {^spare_(c[0-9]+)_} $name -> cluster]} {
    dict incr clusters $cluster
  }
  set box [$inst getBBox]
  if {$band_top ne "" && [$box yMin] < $band_top} {
    spare_miss "$name stands in the band of the south SRAM row (below y = [um $band_top])"
  }
  foreach mterm [scan::signal_mterms [$inst getMaster] INPUT] {
    set iterm [$inst findITerm [$mterm getName]]
    if {[$mterm getName] eq "CLK"} {
      if {[scan::domain $inst] ne "clk"} {
        spare_miss "$name is clocked from '[scan::domain $inst]', not clk"
      }
    } elseif {![tied_low $iterm]} {
      spare_miss "$name [$mterm getName] is not tied to a spare TIELO"
    }
  }
  if {![string match TIE* $master]} {
    foreach mterm [scan::signal_mterms [$inst getMaster] OUTPUT] {
      if {![open_output [$inst findITerm [$mterm getName]]]} {
        spare_miss "$name [$mterm getName] drives a load"
      }
    }
  }
  if {[scan::is_flop $inst]} {
    incr spare_flops
    if {[info exists on_chain] && [dict exists $on_chain [string map {\\ {}} $name]]} {
      spare_miss "spare flop $name is on a chain"
    }
  }
}
if {$spare_misses > 10} {
  miss spares "[expr {$spare_misses - 10}] more spare misses"
}
if {[dict size $spare_kinds] == 0} {
  miss spares "no spare cells (spare_*)"
} elseif {$spare_misses == 0} {
  set total [tcl::mathop::+ {*}[dict values $spare_kinds]]
  set clustered [tcl::mathop::+ 0 {*}[dict values $clusters]]
  pass spares "$total cells, $clustered of them in [dict size $clusters] clusters, none in the south SRAM row's band, inputs tied low, outputs open"
  pass spares "$spare_flops spare flops off the chains on clk, D, SI and SE tied low, QN open"
  pass spares "by kind: [join [lmap {kind count} [lsort -stride 2 -index 0 $spare_kinds] {string cat $count " " [regsub {_ASAP7_75t_L$} $kind {}]}] {, }]"
}

if {$misses} {
  puts "check_layout: $misses misses"
  exit 1
}
puts "check_layout: all checks pass"
