# Parasitics and timing views of the routed block at one corner

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)

# Libraries of this corner alone
# A session with several corners loaded gives the fast view the slow
# clock-to-output, so every corner is written from a session of its own.
# The SRAMs have a typical view only, derated by the constraints.
set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
foreach library [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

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
