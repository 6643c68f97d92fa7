# Metal-only ECO: the edit list applied to the signed-off DEF, and its nets routed

# We route in a scratch session read from the DEF. Every net that the edits
# leave alone becomes a special net whose wires are special wires, so that the
# router sees them as fixed metal and cannot move them, as it moves
# neighbours and clock trunks of a routed block when they are left as signal
# nets. Only the touched nets' wiring is taken from this session's DEF.
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_BASE_DEF)

set block [ord::get_db_block]
if {[llength [$block getObstructions]]} {
  error "eco_route.tcl: $::env(ECO_BASE_DEF) already has routing blockages"
}

# Reserved M7 tracks
# ECO_RESERVED_TRACKS=0 leaves them out, only for the track report's
# broken run.
if {![info exists ::env(ECO_RESERVED_TRACKS)] || $::env(ECO_RESERVED_TRACKS)} {
  source [file join [file dirname [info script]] reserved_tracks.tcl]
}

# Edits
set touched [dict create]
proc touch {net} {
  global touched
  if {$net eq "NULL"} {
    return
  }
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    error "eco_route.tcl: the edits touch [$net getName], a [string tolower [$net getSigType]] net"
  }
  dict set touched [$net getName] $net
}

# The edit list names instances and nets as the DEF does without escapes,
# where the database may keep the DEF's escaped brackets.
proc find_named {kind name} {
  set found [[ord::get_db_block] find$kind $name]
  if {$found eq "NULL"} {
    set found [[ord::get_db_block] find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

proc edited_iterm {inst_name pin} {
  set inst [find_named Inst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_route.tcl: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_route.tcl: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

set edits [open $::env(ECO_EDITS)]
set connected 0
set disconnected 0
set created 0
foreach line [split [read $edits] "\n"] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      if {[find_named Net $name] ne "NULL"} {
        error "eco_route.tcl: new net $name already exists"
      }
      odb::dbNet_create $block $name
      incr created
    }
    connect {
      lassign $fields - inst_name pin net_name
      set iterm [edited_iterm $inst_name $pin]
      set net [find_named Net $net_name]
      if {$net eq "NULL"} {
        error "eco_route.tcl: no net $net_name for $inst_name/$pin"
      }
      touch [$iterm getNet]
      touch $net
      $iterm disconnect
      $iterm connect $net
      incr connected
    }
    disconnect {
      lassign $fields - inst_name pin
      set iterm [edited_iterm $inst_name $pin]
      touch [$iterm getNet]
      $iterm disconnect
      incr disconnected
    }
    default {
      error "eco_route.tcl: unreadable edit line: $line"
    }
  }
}
close $edits
puts "eco_edits_applied connections $connected disconnections $disconnected new_nets $created"

set list [open $::env(ECO_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  puts $list $name
}
close $list
puts "eco_touched_nets [dict size $touched]"

# Held nets
# Each untouched net keeps its wire shape for shape, as special wires.
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via \
        [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "eco_held_nets $held with $shapes shapes"

# The touched nets lose their old wiring.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# A report that holds anything but counts no violation is not read as clean.
set report [open $::env(ECO_DRC_REPORT)]
set text [read $report]
close $report
set violations [llength [regexp -all -inline -line {^\s*violation type:} $text]]
if {!$violations && [string trim $text] ne ""} {
  error "eco_route.tcl: $::env(ECO_DRC_REPORT) is not empty but names no violation"
}
puts "eco_route_drc_violations $violations"

write_def $::env(ECO_ROUTED_DEF)
if {$violations} {
  error "eco_route.tcl: the route of the touched nets has $violations violations ($::env(ECO_DRC_REPORT))"
}
