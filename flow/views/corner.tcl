# Parasitics and timing views of the routed block at one corner

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)

source [file join [file dirname [info script]] corner_libraries.tcl]

# Extraction, once a corner in the functional session
# The derived rules hold a single model, which sign-off also reads at every
# corner, so the corners differ only in their cells.
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/pdec_$corner.spef
}
read_spef $views/pdec_$corner.spef

# Constraints of the mode after the tree
# The port budgets count from the mean clock arrival of this corner. The
# constraints are read without set_driving_cell, which the model would
# otherwise add to every arc from the clock port.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
foreach sdc $::env(VIEW_SDC_FILES) {
  read_sdc $sdc
}

puts [format "view_%s_%s_setup_slack_ps %.1f" $mode $corner [worst_slack -max]]
puts [format "view_%s_%s_hold_slack_ps %.1f" $mode $corner [worst_slack -min]]

set name [dict get {func pdec shift pdec_shift} $mode]
write_timing_model -library_name ${name}_$corner -cell_name pdec $views/${name}_$corner.lib
