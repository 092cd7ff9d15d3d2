# timing view of one corner, and the LEF abstract
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_abstract.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model would take in the latency from the clock's source, so only the block's own tree is counted.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 930 "one corner a session, since with several loaded the fast view gets slow delays"
}
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
}
