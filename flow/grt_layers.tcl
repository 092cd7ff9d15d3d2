# The scan reorder after the tree rewired every shift step, and nothing had repaired slew, capacitance and fanout on
# the new nets before routing: one long shift net left global route within its limit on estimates and reached 0.3239
# ns against 0.32 once extracted (run clean2, u_gather/job_rnti[55] scan input). The repair runs here, on the tree
# step's database as read afresh, since in the tree step's own session repair_design crashed (signal 11 in
# dbModITerm::getParent) on the netlist as that session had edited it. SLEW_MARGIN and CAP_MARGIN in config.mk leave
# room for the step to extracted parasitics.
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose

# The first detailed route left 70% of its 33,859 markers on M2 (end-of-line keep-out, shorts and spacing at the
# cells' pins), while global route had filled M2 to only 37.7% at the platform's flat 0.25 adjustment. M2 is left
# mostly to pin access, and wiring is pushed up to M3 and the layers above, which were nearly empty (runs/detailed_route.rst).
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
