# Harness paths through pdec's ports at one mode and corner

set platform $::env(PLATFORM_DIR)
set corner $::env(HARNESS_CORNER)

# Harness registers and the block's model of this corner alone
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty $::env(HARNESS_LIBERTY)
read_db $::env(HARNESS_DB)
read_sdc $::env(HARNESS_SDC)

# Harness wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Slack at every endpoint of the harness: each input of the block and the
# D pin of each harness register (those of the launch registers are untimed)
set block [ord::get_db_block]
set endpoints {}
foreach iterm [[$block findInst u_pdec] getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    lappend endpoints u_pdec/[$mterm getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match launch_* [$inst getName]] || [string match capture_* [$inst getName]]} {
    lappend endpoints [$inst getName]/D
  }
}

set table [open $::env(HARNESS_TIMING_OUT) w]
puts $table "# endpoint setup_slack_ps hold_slack_ps"
foreach name $endpoints {
  set pin [get_pins $name]
  puts $table "$name [get_property $pin slack_max] [get_property $pin slack_min]"
}
close $table

puts "harness_endpoints [llength $endpoints]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
