# The platform estimates clock wires at 51 ohm/um, far above the upper layers that carry the tree (M5 has 19).
set_wire_rc -clock -layer M5

# The tree builder would put the SRAM clock pins on a macro tree of their own, clocked well ahead of the
# registers that capture their read data. They are taken off clk here and hung on a register leaf afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
utl::info FLW 920 "[llength $::sram_clock_pins] SRAM clock pins held back from the tree"
