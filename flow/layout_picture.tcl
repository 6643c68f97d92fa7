# Picture of the placed block, for the README (OpenROAD, offscreen), with the
# spare clusters ringed when PICTURE_SPARES is set

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# The supply straps and track blockages hide the cells at this size.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach pin [[$block findBTerm $name] getBPins] {
        odb::dbBPin_destroy $pin
    }
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# Spare clusters, when asked for, each ringed on M7: cells this small are
# lost at this scale.
if {[info exists ::env(PICTURE_SPARES)]} {
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(c[0-9]+|metal_revision_[0-9]+)_} [$inst getName] -> group]} {
      dict lappend groups $group [$inst getBBox]
    }
  }
  if {[dict size $groups] == 0} {
    puts stderr "layout_picture.tcl: no spare cells in $::env(PICTURE_DEF)"
    exit 1
  }
  set marker [odb::dbNet_create $block spare_marker]
  $marker setSpecial
  set wire [odb::dbSWire_create $marker ROUTED]
  set layer [[ord::get_db_tech] findLayer M7]
  set radius [expr {4 * $dbu}]
  set width [expr {round(0.6 * $dbu)}]
  dict for {group boxes} $groups {
    set x 0
    set y 0
    foreach box $boxes {
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $boxes]}]
    set y [expr {$y / [llength $boxes]}]
    set x1 [expr {$x - $radius}]
    set y1 [expr {$y - $radius}]
    set x2 [expr {$x + $radius}]
    set y2 [expr {$y + $radius}]
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 [expr {$y1 + $width}] STRIPE
    odb::dbSBox_create $wire $layer $x1 [expr {$y2 - $width}] $x2 $y2 STRIPE
    odb::dbSBox_create $wire $layer $x1 $y1 [expr {$x1 + $width}] $y2 STRIPE
    odb::dbSBox_create $wire $layer [expr {$x2 - $width}] $y1 $x2 $y2 STRIPE
  }
  puts "Spare groups ringed: [dict size $groups]"
}

save_image -resolution 0.25 $::env(PICTURE_PNG)
