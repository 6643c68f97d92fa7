# Libraries of one corner and the routed block

# A session with several corners loaded gives the fast view the slow
# clock-to-output, so every view and check loads its corner alone. The SRAMs
# have a typical view only, derated by the constraints.
set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
foreach library [concat $::env([dict get $libraries $::env(VIEW_CORNER)]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
