# picture of a database for runs/ (env: PICTURE_ODB, PICTURE_PNG, PICTURE_WIDTH, and PICTURE_MARK, a file of instance
# names, one a line, to highlight)
read_db $::env(PICTURE_ODB)

# the grid straps and the supply pins on them hide everything below, so
# drop them from this session only
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# marked cells are highlighted over the placement alone, since the routing hides cells of their size
if {[info exists ::env(PICTURE_MARK)]} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  foreach name [split [string trim [exec cat $::env(PICTURE_MARK)]] "\n"] {
    gui::highlight_inst [lindex [split $name " "] 0] 0
  }
}

if {[info exists ::env(PICTURE_MARK)]} {
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} else {
  save_image -web -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
