# The first tone bank's clock pin is moved onto its clock gate's own clock net, as the tree scripts of release 1.0
# would leave it, so the bank runs ungated.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set macro_pin [$inst findITerm clk]
  set gate [driver_inst [$macro_pin getNet]]
  while {![string match ICG* [[$gate getMaster] getName]]} {
    set gate [driver_inst [[$gate findITerm A] getNet]]
  }
  set clock [[$gate findITerm CLK] getNet]
  $macro_pin disconnect
  $macro_pin connect $clock
  puts "[$inst getName] clocked from [$clock getName], bypassing [$gate getName]"
  break
}

write_db $::env(CASE_OUTPUT)
