set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set die_centre [expr {($die_left + $die_right) / 2.0}]

proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc top_of {master_name} {
  set top 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
  }
  return [expr {$top / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Pins stay clear of the banks and of their 2 um halos so that each has a free track into the core.
set tone_low [expr {[top_of fakeram_256x128] + 4.0}]
set result_low [expr {[top_of fakeram7_128x64] + 4.0}]

# tone stream on the west edge, north of the tone banks
set_io_pin_constraint -pin_names [port_names tone_*] -region left:$tone_low-$die_top

# result port on the south half of the east edge, APB on the north half
set_io_pin_constraint -pin_names [port_names res_*] -region right:$result_low-$die_middle
set_io_pin_constraint -pin_names [port_names pclk presetn apb_*] -region right:$die_middle-$die_top

# core clock in the middle of the north edge, reset and test pins beside it
set clock_low [expr {$die_centre - 4.0}]
set clock_high [expr {$die_centre + 4.0}]
set_io_pin_constraint -pin_names [port_names clk] -region top:$clock_low-$clock_high
set_io_pin_constraint -pin_names [port_names rst_n test_mode scan_en scan_in* scan_out*] -region top:*
