set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

proc banks {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![string match $pattern [$inst getName]]} {
      utl::error FLW 911 "[$inst getName] is a $master_name outside $pattern"
    }
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend found [list $index $inst]
  }
  if {[llength $found] != $count} {
    utl::error FLW 912 "found [llength $found] $master_name instances, expected $count"
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Pins of every bank are on its west edge (M4), so a bank keeps R0 (pins west) or MY (pins east).
# Two banks whose backs meet are kept one halo apart on each side.
set pair_channel 20.0
set back_gap 4.0
set estimate_channel 10.0

# tone banks, two facing pairs from the west edge
set tone_banks [banks fakeram_256x128 *tone_bank* 4]
set x $core_left
foreach {west east} $tone_banks {
  place_macro -macro_name [$west getName] -location [list $x $core_bottom] -orientation MY
  set x [expr {$x + [width_of $west] + $pair_channel}]
  place_macro -macro_name [$east getName] -location [list $x $core_bottom] -orientation R0
  set x [expr {$x + [width_of $east] + $back_gap}]
}

# estimate banks east of the tone banks, pins towards the lanes
foreach bank [banks fakeram_32x46 *est_bank* 2] {
  place_macro -macro_name [$bank getName] -location [list $x $core_bottom] -orientation MY
  set x [expr {$x + [width_of $bank] + $estimate_channel}]
}
set estimate_end [expr {$x - $estimate_channel}]

# survivor banks at the east edge, pins west towards the ACS array and traceback
set survivor_banks [banks fakeram7_128x64 *surv_bank* 2]
set survivor_width [width_of [lindex $survivor_banks 0]]
set x [expr {$core_right - 2 * $survivor_width - $pair_channel}]
if {$x < $estimate_end + $estimate_channel} {
  utl::error FLW 913 "the south edge is too short for the banks: estimate banks end at $estimate_end um, survivor banks start at $x um"
}
foreach bank $survivor_banks {
  place_macro -macro_name [$bank getName] -location [list $x $core_bottom] -orientation R0
  set x [expr {$x + $survivor_width + $pair_channel}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
