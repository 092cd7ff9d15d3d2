# One tone bank is removed from the floorplan, which takes about 3.4% off the starting utilization.
read_db $::env(CASE_INPUT)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    puts "removed [$inst getName]"
    odb::dbInst_destroy $inst
    break
  }
}

write_db $::env(CASE_OUTPUT)
