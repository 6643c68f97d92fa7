# Reserved M7 tracks of the chip top, as routing blockages

# Every third M7 track, counted from the die's west edge on the kit's grid,
# belongs to the chip top. They are blocked before the grid is built, so that
# neither a strap nor a route of ours lands on one. Each blockage is 2 nm
# narrower than a wire, because pdngen drops a strap that stands at exactly
# the minimum spacing from a blockage. Straps and routes stay on the track
# grid, so they still keep the full spacing from the top's wires. The final
# DEF carries no blockage, so a session that routes from it sources this
# file again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set track_offset [expr {round(0.016 * $dbu)}]
set group_pitch [expr {3 * round(0.064 * $dbu)}]
set half_width [expr {[$m7 getWidth] / 2 - round(0.001 * $dbu)}]
set reserved 0
for {set x [expr {[$die xMin] + $track_offset}]} {$x + $half_width <= [$die xMax]} {incr x $group_pitch} {
  odb::dbObstruction_create $block $m7 \
    [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "Reserved M7 tracks blocked: $reserved"
