source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_abstract.sdc

# supply-connected netlist
# The same cells as the final netlist: fill, tap and decap cells have no signal pin and stay out of both.
write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] \
  $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_pg.v
