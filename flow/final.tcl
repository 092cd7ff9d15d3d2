source [file join [file dirname [info script]] report.tcl]

# The stock report reads the extracted parasitics once, which leaves hold at the fast corner a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_report 6_final
