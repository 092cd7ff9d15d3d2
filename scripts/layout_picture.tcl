# picture of a database for runs/ (env: PICTURE_ODB, PICTURE_PNG, PICTURE_WIDTH)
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

save_image -web -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
