# filler cells back into the sites that the ECO left free, then the final step's input
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FILL_INPUT).odb $::env(ECO_FILL_INPUT).sdc
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
