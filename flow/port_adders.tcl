# Adders off the port paths

# The kit's full and half adders (FAx1, HAxp5) time their sum output SN from
# their carry output CON as well as from their inputs. The timing model
# writer does not follow an arc between two outputs of one cell, so a port
# path through CON and then SN is left out of the model, which then states
# the port up to several ps early (runs/liberty_arc.rst). Every adder in the
# cone of a port is therefore rebuilt from plain gates: CON as an inverted
# majority and SN as an inverted three-input parity. Adders behind registers
# stay, since the model states only port paths.
set block [ord::get_db_block]
set db [ord::get_db]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "port_adders.tcl: no cell $name"
  }
  return $found
}

set cones [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk fab_clk rp_clk}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -only_cells]
  } else {
    set cells [get_fanin -to $port -only_cells]
  }
  foreach cell $cells {
    set cell_name [get_full_name $cell]
    if {$cell_name eq ""} {
      continue
    }
    set inst [$block findInst $cell_name]
    if {$inst ne "NULL" && [string match {FAx1_*} [[$inst getMaster] getName]]} {
      dict set cones $cell_name full
    } elseif {$inst ne "NULL" && [string match {HAxp5_*} [[$inst getMaster] getName]]} {
      dict set cones $cell_name half
    }
  }
}

proc new_cell {master_name name} {
  return [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
}

# A net must not share its name with an instance: the SPEF name map then
# holds both, and extraction leaves the net without parasitics.
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  return $net
}

set index 0
dict for {name kind} $cones {
  set adder [$block findInst $name]
  set stem "port_adder_$index"
  incr index
  set a [pin_net $adder A]
  set b [pin_net $adder B]
  set carry [pin_net $adder CON]
  set sum [pin_net $adder SN]
  if {$kind eq "full"} {
    set ci [pin_net $adder CI]
  }
  odb::dbInst_destroy $adder

  # carry, inverted
  if {$kind eq "full"} {
    set majority [new_cell MAJx2_ASAP7_75t_L ${stem}_majority]
    set majority_net [new_net ${stem}_majority_out]
    [$majority findITerm A] connect $a
    [$majority findITerm B] connect $b
    [$majority findITerm C] connect $ci
    [$majority findITerm Y] connect $majority_net
    set invert [new_cell INVx1_ASAP7_75t_L ${stem}_carry]
    [$invert findITerm A] connect $majority_net
    if {$carry ne "NULL"} {
      [$invert findITerm Y] connect $carry
    }
  } else {
    set nand [new_cell NAND2x1_ASAP7_75t_L ${stem}_carry]
    [$nand findITerm A] connect $a
    [$nand findITerm B] connect $b
    if {$carry ne "NULL"} {
      [$nand findITerm Y] connect $carry
    }
  }

  # sum, inverted
  if {$kind eq "full"} {
    set half [new_cell XOR2x1_ASAP7_75t_L ${stem}_half]
    set half_net [new_net ${stem}_partial_sum]
    [$half findITerm A] connect $a
    [$half findITerm B] connect $b
    [$half findITerm Y] connect $half_net
    set parity [new_cell XNOR2x1_ASAP7_75t_L ${stem}_sum]
    [$parity findITerm A] connect $half_net
    [$parity findITerm B] connect $ci
  } else {
    set parity [new_cell XNOR2x1_ASAP7_75t_L ${stem}_sum]
    [$parity findITerm A] connect $a
    [$parity findITerm B] connect $b
  }
  if {$sum ne "NULL"} {
    [$parity findITerm Y] connect $sum
  }
}
puts "Port adders rebuilt: [dict size $cones]"
