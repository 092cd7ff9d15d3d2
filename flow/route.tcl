source [file join [file dirname [info script]] report.tcl]

stage_report 5_1_grt

# The router's estimates took up to 10 ps from the tone inputs' hold slack against the placement's (trial tree3 in
# runs/closure.rst), so port and SRAM inputs short of the margin take a delay cell here too, routed incrementally.
source [file join [file dirname [info script]] hold_cells.tcl]
global_route -start_incremental
hold_cells_at_ports $::env(HOLD_SLACK_MARGIN) 30 route_port
hold_cells_at_macros $::env(HOLD_SLACK_MARGIN) 30 route_macro
hold_cells_at_scan_inputs $::env(HOLD_SLACK_MARGIN) 30 route_scan
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_report 5_1_grt
