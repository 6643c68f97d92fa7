# Hold ECO on the routed block

# Hold is repaired once, after the tree, on estimated wires. Ends that the
# extracted layout still puts under HOLD_ECO_MARGIN get delay cells in front
# of their pin, and only the nets that this touches are routed again. The
# flow's own repair is not used here, because on a routed block it kept
# adding cells round an end that it could not move.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Ends short of the margin, with the delay they lack
# Paths from an input port read up to 6 ps less hold at sign-off's FF corner
# than here (scan_in to the first flop of a chain, syn_data to the intake),
# so their ends aim for HOLD_ECO_PORT_MARGIN.
set margin $::env(HOLD_ECO_MARGIN)
set port_margin $::env(HOLD_ECO_PORT_MARGIN)
set ends {}
set pins {}
foreach path [find_timing_paths -path_delay min -corner fast -from [all_inputs] -slack_max $port_margin \
    -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  lappend ends [list $pin [get_property $path slack] $port_margin]
  lappend pins [get_full_name $pin]
}
set from_ports [llength $ends]
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
    -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_full_name $pin] in $pins} {
    continue
  }
  lappend ends [list $pin [get_property $path slack] $margin]
}
puts "Hold ECO: [llength $ends] ends under their margin, $from_ports of them from input ports under $port_margin ps"

# Each HB4xp67 gives about 35 ps at the fast corner and costs at most 80 ps
# at the slow one, which the end's setup slack must cover with
# HOLD_ECO_SETUP_ROOM to spare. The flow's own setup margin is not visible in
# this step.
set delay_cell [get_lib_cells HB4xp67_ASAP7_75t_L]
set added 0
if {[llength $ends]} {
  global_route -start_incremental
  foreach end $ends {
    lassign $end pin slack aim
    set count [expr {int(ceil(($aim - $slack) / 35.0))}]
    set setup [get_property $pin slack_max]
    if {$setup < $count * 80.0 + $::env(HOLD_ECO_SETUP_ROOM)} {
      puts [format "  %s: hold %.1f ps, setup %.1f ps leaves no room" [get_full_name $pin] $slack $setup]
      continue
    }
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name hold_eco -net_name hold_eco_net
      incr added
    }
    puts [format "  %s: hold %.1f ps, %d delay cells" [get_full_name $pin] $slack $count]
  }

  # Only the new cells move.
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold_eco* [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
  detailed_placement
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
puts "Hold ECO: $added delay cells"
