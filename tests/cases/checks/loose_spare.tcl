# Group 0 of the spare cells is broken three ways: its NAND2 is released to PLACED, its inverter drives the buffer's
# input, and its scan flop is put at the head of chain 0. The rewired cells and the group's tie nets lose dont_touch
# first, since the database refuses to connect or disconnect a dont_touch object.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach name {INVx1 BUFx2 SDFHx1} {
  [$block findInst spare_0_$name] setDoNotTouch 0
}
foreach name {low high} {
  [$block findNet spare_0_$name] setDoNotTouch 0
}

[$block findInst spare_0_NAND2x1] setPlacementStatus PLACED

set inverter [$block findInst spare_0_INVx1]
set buffer_input [[$block findInst spare_0_BUFx2] findITerm A]
set used [odb::dbNet_create $block spare_0_used]
[$inverter findITerm Y] connect $used
$buffer_input disconnect
$buffer_input connect $used

# the first scan input behind scan_in[0], through the port buffer
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set first NULL
while {$first eq "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first $iterm
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$first eq "NULL" && $next eq "NULL"} {
    error "no scan input behind scan_in\[0\]"
  }
  set net [expr {$first eq "NULL" ? $next : $net}]
}
set flop [$block findInst spare_0_SDFHx1]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $net
set chained [odb::dbNet_create $block spare_0_chained]
[$flop findITerm QN] connect $chained
$first disconnect
$first connect $chained
puts "[$flop getName] now heads chain 0 ahead of [[$first getInst] getName]"

write_db $::env(CASE_OUTPUT)
