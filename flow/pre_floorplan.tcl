# Metal revision tie cells held as synthesized

# The floorplan's tie repair replaces every tie cell with new ones named
# after their loads, so the four metal revision cells and their nets are set
# dont_touch first. A metal edit later finds each bit under its own name.
set expected {}
foreach bit {0 1 2 3} {
  lappend expected u_regs.u_metal_revision_$bit.g_cell.u_cell
}

# The database may keep the backslashes of the netlist's escaped names, so
# names are compared without them.
set found {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string map {\\ {}} [$inst getName]] in $expected} {
    lappend found $inst
  }
}
if {[llength $found] != [llength $expected]} {
  error "pre_floorplan.tcl: found [llength $found] metal revision tie cells, expected [llength $expected]"
}

foreach inst $found {
  set net NULL
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  if {$net eq "NULL"} {
    error "pre_floorplan.tcl: [$inst getName] drives no net"
  }
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [$net getName]]
  puts "Metal revision cell kept: [$inst getName] ([[$inst getMaster] getName]) drives [$net getName]"
}
