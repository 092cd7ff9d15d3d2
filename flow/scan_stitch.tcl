# Chains are stitched after the first global placement, so that their order follows the cells' places.
set block [ord::get_db_block]

source [file join [file dirname [info script]] trace.tcl]

# remove the tie cells and buffers that drove a scan output before stitching
proc sweep {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [signal_inputs $inst] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {$input ne "NULL"} {
        sweep $input
      }
    }
  }
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# scan flops by clock
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    utl::error FLW 921 "[$inst getName] is clocked from '$source', which has no scan chain"
  }
  dict lappend domains $source $inst
}

# synchronizer first stages, which no chain may end on
set first_stages {}
foreach inst [concat {*}[dict values $domains]] {
  if {[synchronizer_first_stage $inst]} {
    lappend first_stages $inst
  }
}
utl::info FLW 926 "[llength $first_stages] flops take data from the other clock"

# Chains 0 to 7 take the clk flops in eight strips from west to east, chain 8 takes the pclk flops.
# Each chain runs down the west half of its strip and back up the east half. QN feeds the next SI, so the data inverts at every stage.
proc chain_order {places} {
  set by_x [lsort -integer -index 0 $places]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $by_x $half end]]
  return [lmap place [concat $down $up] {lindex $place 2}]
}

set chains {}
set clk_places [lsort -integer -index 0 [lmap inst [dict get $domains clk] {place_of $inst}]]
set strip_count 8
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set first [expr {$strip * [llength $clk_places] / $strip_count}]
  set last [expr {($strip + 1) * [llength $clk_places] / $strip_count - 1}]
  lappend chains [chain_order [lrange $clk_places $first $last]]
}
lappend chains [chain_order [lmap inst [dict get $domains pclk] {place_of $inst}]]

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} {
    utl::error FLW 922 "scan chain $chain has no flops"
  }

  if {[lsearch -exact $first_stages [lindex $flops end]] >= 0} {
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
      if {[lsearch -exact $first_stages [lindex $flops $index]] < 0} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 923 "scan chain $chain holds only synchronizer first stages"
    }
    set last_flop [lindex $flops end]
    set flops [lreplace $flops end end [lindex $flops $index]]
    set flops [lreplace $flops $index $index $last_flop]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      utl::error FLW 924 "[$inst getName] has no scan enable"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $net
    }
  }

  # Each scan_out is gated by scan_en, so it stays low in operation as before stitching and the functional mode has no scan output to time.
  set last_flop [lindex $flops end]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  $gate setLocation [[$last_flop getBBox] xMin] [[$last_flop getBBox] yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    sweep $old
  }
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $net
  $scan_out connect $net

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops] flops"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 925 "scan chain $chain: [llength $flops] flops"
}
close $report
