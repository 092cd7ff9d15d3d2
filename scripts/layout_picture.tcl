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

# The web picture has no highlight, so each spare group is marked by an M9 box over it, which this session alone
# holds and nothing else on M9 hides once the straps are gone.
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] left bottom right top
      dict set groups $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    } else {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set marks [odb::dbNet_create $block picture_spare_marks]
$marks setSpecial
set swire [odb::dbSWire_create $marks ROUTED]
set layer [[[ord::get_db] getTech] findLayer M9]
set margin [expr {[$block getDbUnitsPerMicron] * 3 / 2}]
dict for {group box} $groups {
  lassign $box left bottom right top
  odb::dbSBox_create $swire $layer [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] \
    [expr {$top + $margin}] STRIPE
}

save_image -web -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
