# The ECO's database from its DEF, once the routed nets are spliced in
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(ECO_ROUTE).def
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE).odb
