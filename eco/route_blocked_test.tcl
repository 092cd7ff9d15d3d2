# Test of eco/route_blocked.tcl, the part of the ECO's route that reads a router stop on an unreachable pin. It builds
# a small block from the platform's LEFs: two cells that the router log in tests/cases/eco/route_blocked.log names,
# a cell 2 um from one of them and one 40 um away, held (special) signal nets and supply nets on them. The nets that
# must be released are the held signal nets of the named cells and of the near cell, and no others. A log that names
# no pin (tests/cases/eco/route_no_pin.log) and a cell that the design does not have must be refused.
source [file join [file dirname [info script]] route_blocked.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7/lef
set cases $::env(CASES)
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip test]
$block setDefUnits 1000
set master [$db findMaster NAND2xp33_ASAP7_75t_R]
set failures 0
proc expect {what got want} {
  if {$got ne $want} {
    puts "FAIL route_blocked: $what: got {$got}, want {$want}"
    incr ::failures
  } else {
    puts "ok route_blocked: $what: {$got}"
  }
}

# name, x and y in um
set cells {u_config/eco_cell_a 10 10  u_gather/eco_cell_b 60 10  near 13 10  far 50 50}
foreach {name x y} $cells {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x * 1000}] [expr {$y * 1000}]
  $inst setPlacementStatus PLACED
}
# net, special, type, cell and pin
set nets {
  held_a 1 SIGNAL u_config/eco_cell_a A
  free_a 0 SIGNAL u_config/eco_cell_a B
  held_b 1 SIGNAL u_gather/eco_cell_b Y
  held_near 1 SIGNAL near A
  held_far 1 SIGNAL far A
  VDD 1 POWER near VDD
  VSS 1 GROUND u_config/eco_cell_a VSS
}
foreach {name special type cell pin} $nets {
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$special} {
    $net setSpecial
  }
  odb::dbITerm_connect [[$block findInst $cell] findITerm $pin] $net
}

set file [open $cases/route_blocked.log]
set log [read $file]
close $file
set named [lsort [eco_blocked_cells $log]]
expect "cells named by DRT-1231 and DRT-0073" $named {u_config/eco_cell_a u_gather/eco_cell_b}
expect "held nets within 5 um" [eco_blocked_nets $block $named 5] {held_a held_b held_near}
expect "held nets within 1 um" [eco_blocked_nets $block {u_config/eco_cell_a} 1] {held_a}

set file [open $cases/route_no_pin.log]
set log [read $file]
close $file
expect "cells named by a log without a pin" [eco_blocked_cells $log] {}
expect "a cell that the design does not have is refused" \
  [catch {eco_blocked_nets $block {u_decoder/missing} 5} message] 1

if {$failures} {
  puts "FAIL route_blocked: $failures of 5"
  exit 1
}
puts "PASS route_blocked: 5 of 5"
exit 0
