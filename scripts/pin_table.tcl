# writes the signal pins of a layout as "name layer x_min y_min x_max y_max" in um, for flow/pins.tcl
read_db $::env(PIN_TABLE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set table [open $::env(PIN_TABLE) w]
puts $table "# signal pins of $::env(PIN_TABLE_SOURCE), written by scripts/pin_table.tcl"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $table [format "%s %s %.3f %.3f %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
}
close $table
