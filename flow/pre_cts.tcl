# Clock tree set-up: clock wire RC and the SRAM clock pins

# Clock wires go on M5 and up, so estimate them with M5's resistance rather
# than the platform's blend, which is almost three times higher. The
# estimate already prices the trunks by their own layers, so this moves the
# leaf wires only.
set_wire_rc -clock -layer M5

# Placed instance names, so that the reports can tell what later stages add
set names [open $::env(RESULTS_DIR)/4_placed_instances.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $names [$inst getName]
}
close $names

# SRAM clock pins off the tree
# The tree builder would put the twelve SRAMs on a macro tree of their own
# and clock them well ahead of their read and write registers. The pins are
# taken off clk here and hung on the register tree in flow/post_cts.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [[$pin getNet] getName] ne "clk"} {
    error "pre_cts.tcl: [$inst getName] has no clock pin on clk"
  }
  $pin disconnect
  lappend ::sram_clock_pins [$inst getName]
}
puts "SRAM clock pins taken off clk: [llength $::sram_clock_pins]"

# Clock gate copies
# A gated group that straddles two branches of the tree shares only the root
# with the registers beside it, so the derate on that long uncommon clock path
# costs hold cells. The tree builder copies gates (CTS_ARGS) only where the
# gate cell is usable, and the stage bars DONT_USE_CELLS again just
# before the tree, so ICG* leaves that list here. flow/post_cts.tcl bars it
# again for the repairs.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*]
unset_dont_use [get_lib_cells ICG*]

# Gates on rp_clk and fab_clk stay single, since each copy's enable would be a
# new hold end under those clocks' 300 and 50 ps of uncertainty.
set ::slow_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm CLK]
  if {[string match ICG* [[$inst getMaster] getName]] && $pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getName] in {rp_clk fab_clk}} {
    $inst setDoNotTouch 1
    lappend ::slow_clock_gates $inst
  }
}
puts "Clock gates held on rp_clk and fab_clk: [llength $::slow_clock_gates]"
