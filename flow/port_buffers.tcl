# Port buffers beside their pins

# Global placement puts a port's buffer where its logic pulls it, up to
# tens of um from the pin. The wire in front of an input buffer then carries
# a delay that grows with the chip driver's slew, which the timing model
# leaves out (runs/views.rst), and an output buffer drives that wire as well
# as the chip's load. Every port buffer is therefore set down at its pin, on
# the nearest core position, before detailed placement legalizes it.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set found ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) ||
        ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
      lappend found $inst
    }
  }
  return $found
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk fab_clk rp_clk}} {
    continue
  }
  set buffers [port_buffer $bterm]
  if {[llength $buffers] != 1} {
    continue
  }
  set inst [lindex $buffers 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Port buffers set at their pins: $moved"
