# Every RVT cell becomes its SLVT twin, as an over-eager timing repair would leave it.
read_db $::env(CASE_INPUT)
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "$swapped cells swapped from RVT to SLVT"

write_db $::env(CASE_OUTPUT)
