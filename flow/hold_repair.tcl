# Timing repair in three classes of hold endpoint

# Endpoints fall into three classes, repaired in turn:
#   core: clk registers, first with the delay cells where setup keeps
#         CORE_DELAY_SETUP_MARGIN, then with the flow's buffers, both to
#         HOLD_SLACK_MARGIN
#   slow: rp_clk and fab_clk registers and the SRAM inputs, which may also
#         take the kit's delay cells
#   shift: scan inputs, with the delay cells and SHIFT_HOLD_SLACK_MARGIN
# The delay cells (HBnxp67, about 35 ps each at the fast corner, some three
# buffers' worth) are barred by the platform with every other xp cell. They
# cost setup at the slow corner, so clk paths at the core period take them only
# where setup has room.
# The slow class has 300 ps (rp_clk) and 50 ps (fab_clk) of hold uncertainty
# and the SRAMs ask 50 ps of hold, while rp_clk paths have 10 ns for setup
# and fab_clk paths 1.67 ns. A scan input is used only in shift at 100 MHz.
proc repair_timing_in_classes {} {
  set shift_ends [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "direction == input && name == SI"]
  if {[llength $shift_ends] == 0} {
    error "hold_repair.tcl: no scan inputs found"
  }
  set slow_ends [get_pins -quiet -of_objects [all_registers -edge_triggered -clock {rp_clk fab_clk}] \
    -filter "direction == input && name != SI && name != SE && name != CLK"]
  set sram_ends [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] \
    -filter "direction == input && name != clk"]
  if {[llength $slow_ends] == 0 || [llength $sram_ends] == 0} {
    error "hold_repair.tcl: no rp_clk, fab_clk or SRAM endpoints found"
  }
  set delay_cells [get_lib_cells -quiet HB*xp67_ASAP7_75t_L]
  if {[llength $delay_cells] == 0} {
    error "hold_repair.tcl: no delay cells found"
  }
  puts "Hold classes: [llength $slow_ends] slow-domain ends, [llength $sram_ends] SRAM inputs, [llength $shift_ends] scan inputs"

  # port buffers and port nets
  # Left free, the repair turned port buffers into delay cells and put delay
  # cells on port nets, so that a weak xp67 edge met the chip's driver or
  # load. They are held, and delay goes in behind the port buffer.
  set data_ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni {clk fab_clk rp_clk}} {
      lappend data_ports $port
    }
  }
  set port_nets [get_nets -of_objects $data_ports]
  set port_buffers [get_cells -quiet -of_objects $port_nets -filter "ref_name =~ BUF*"]
  if {[llength $port_buffers] == 0} {
    error "hold_repair.tcl: no port buffers found"
  }
  set_dont_touch $port_nets
  set_dont_touch $port_buffers
  puts "Held for hold repair: [llength $port_nets] port nets, [llength $port_buffers] port buffers"

  # core, delay cells where setup has room
  # A delay cell stands for about three buffers, but costs some 50 to 100 ps
  # at the slow corner, so it goes only on clk paths that keep
  # CORE_DELAY_SETUP_MARGIN of setup slack.
  set_false_path -hold -to $shift_ends
  set_false_path -hold -to $slow_ends
  set_false_path -hold -to $sram_ends
  unset_dont_use $delay_cells
  repair_timing -hold -verbose \
    -setup_margin $::env(CORE_DELAY_SETUP_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN)
  set_dont_use $delay_cells

  # core
  repair_timing -verbose \
    -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN)

  # slow
  unset_path_exceptions -hold -to $slow_ends
  unset_path_exceptions -hold -to $sram_ends
  unset_dont_use $delay_cells
  repair_timing -hold -verbose \
    -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN)

  # shift
  unset_path_exceptions -hold -to $shift_ends
  repair_timing -hold -verbose \
    -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN)
  set_dont_use $delay_cells
  unset_dont_touch $port_buffers
  unset_dont_touch $port_nets
}
