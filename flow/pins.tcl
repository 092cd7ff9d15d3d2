# Every pin stays where release 1.0 placed it, so the block's abstract does not change between releases.
# flow/pins.txt holds them, written by scripts/pin_table.tcl from release 1.0's final layout: tone stream on the west
# edge above the tone banks, result port on the south half of the east edge, APB on its north half, clock, reset and
# test pins on the north edge. The I/O placer crashes on fixed pins when side constraints are also set, so there are
# none; scripts/flow_check.tcl checks the sides.
set block [ord::get_db_block]
set pin_table [open [file join [file dirname [info script]] pins.txt]]
set placed 0
while {[gets $pin_table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name layer x_min y_min x_max y_max
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 930 "pin $name of flow/pins.txt is not a port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
  incr placed
}
close $pin_table

set signal_ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]]
if {$placed != $signal_ports} {
  utl::error FLW 931 "flow/pins.txt places $placed pins, the design has $signal_ports signal ports"
}
