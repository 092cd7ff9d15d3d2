source [file join [file dirname [info script]] report.tcl]

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nets of the free tree below a clock net (reached through the tree's buffers only) that drive at least one
# clock pin of a register or a clock gate, each with the pins of those sinks. The tree builder hangs some registers
# on its upper nets too, so a net here need not be a leaf.
proc free_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend sinks $load
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

# Each SRAM's gate takes its clock from the net above (free_leaf_nets) with a sink nearest to the macro's clock
# pin, so that the gate adds only a short stub to a net that is already there, and the macro's edge comes one gate
# and one buffer below that net. In tree-step trials on clean6's placement this choice closed: setup -0.6 ps and
# hold +4.7 ps after repair, the same at 3 and 12 threads. The nearest register's own tap (the net above its leaf,
# or the free net at its gate's clock pin, as in run clean6) put two macro gates on a root leaf at 117 ps of slew.
# The macro's 25 fF clock pin gets a BUFx12 of its own behind the gate, which alone would give it about 210 ps of
# slew. Gate and buffer go beside the macro's clock pin, and the legaliser moves them out of its keep-out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_index 0
foreach macro_clock $::macro_clocks {
  lassign $macro_clock macro_pin gate source_driver
  set source [$source_driver getNet]
  lassign [pin_centre $macro_pin] x y

  set best ""
  set best_distance inf
  foreach leaf [free_leaf_nets $source] {
    lassign $leaf leaf_net sinks
    foreach register_pin $sinks {
      lassign [pin_centre $register_pin] register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $register_pin
        set tap $leaf_net
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 927 "no free net with a register or gate sink below [$source getName] for [$gate getName]"
  }
  [$gate findITerm CLK] connect $tap

  set gated [$macro_pin getNet]
  $gated setSigType CLOCK
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_sram_$macro_index]
  set net [odb::dbNet_create $block clknet_sram_$macro_index]
  $net setSigType CLOCK
  $macro_pin disconnect
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net

  set macro_box [[$macro_pin getInst] getBBox]
  set buffer_width [$macro_buffer_master getWidth]
  set gate_width [[$gate getMaster] getWidth]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - $buffer_width}]
    set gate_x [expr {$buffer_x - $gate_width}]
  } else {
    set buffer_x [$macro_box xMax]
    set gate_x [expr {$buffer_x + $buffer_width}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  $gate setLocation $gate_x $y
  $gate setPlacementStatus PLACED
  incr macro_index
  utl::info FLW 928 "[[$macro_pin getInst] getName] clocked by [$gate getName] and [$buffer getName] from [$tap getName], a net of [[$best getInst] getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# The SRAM gates and buffers are legalised before timing is read, so that hold repair at the SRAM inputs sees them
# where they stay. Legalised only at the end, they moved after repair and left nine SRAM inputs under the hold margin.
detailed_placement

# shift steps between registers on the same clock leaf, before timing is read and repaired
source [file join [file dirname [info script]] scan_reorder.tcl]
scan_reorder $::env(REPORTS_DIR)/scan_chains.txt

# Port budgets count from the registers' mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder sizes its buffers by its own slew model, which left ordinary leaves at up to 48 ps at TT and
# 66 ps at SS once extracted (run clean2). Each driver in the clock trees whose loads see more than 48 ps at the slow
# corner on these estimates steps up one size, so that the extracted slew keeps a margin under 60 ps at TT. Clock
# gates, the SRAM buffers included, are sized with the tree's buffers. A larger cell loads its own driver more, so
# the step is repeated until no driver changes.
set clock_sizes {
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
set ::clock_slew_target 48
proc size_clock_drivers {clock_sizes} {
  for {set pass 1} {$pass <= 6} {incr pass} {
    set driver_worst [dict create]
    foreach net [clock_tree_nets {clk pclk}] {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set slew [get_property [sta_pin $load] slew_max]
        if {[string is double -strict $slew] && (![dict exists $driver_worst $inst] || [dict get $driver_worst $inst] < $slew)} {
          dict set driver_worst $inst $slew
        }
      }
    }
    set upsized 0
    dict for {inst slew} $driver_worst {
      foreach sizes $clock_sizes {
        set size [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$slew > $::clock_slew_target && $size >= 0 && $size < [llength $sizes] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
          incr upsized
        }
      }
    }
    utl::info FLW 929 "pass $pass: $upsized of [dict size $driver_worst] clock drivers sized up for slew above $::clock_slew_target ps at the slow corner"
    estimate_parasitics -placement
    if {!$upsized} {
      break
    }
  }
}
size_clock_drivers $clock_sizes

# A clock net on which a register's, gate's or macro's clock pin still sees more than the target behind the largest
# buffer (BUFx16f) carries too much wire for one driver. Its loads are split at the median along the longer side of
# their box, and the half farther from the driver gets a second buffer of the same size, driven from the same net
# and placed at that half's centre, so that the far pins hang on a short net of their own. The sizing then runs
# again for the added input. In run clean9, which split only leaf nets and put the new buffer beside the first, the
# upper nets of the tree were left alone and five register clock pins on them reached 66.7 ps at TT against 60
# (87.0 ps at SS on placement estimates, u_config/active_table[0].value[808]). In tree-step trials on the same
# placement, splitting every such net with the new buffer beside the first left 79.0 ps at SS, and with the new
# buffer at its half's centre 71.7 ps, with setup -0.6 ps and hold +4.3 ps after repair either way. Sign-off's clock
# slew counts register clock pins; a new buffer's own input, on the long net to its half, reached 60 ps at SS in
# that trial. Clock gates are not cloned: each stays the one cell of its RTL instance.
set split_index 0
foreach net [clock_tree_nets {clk pclk}] {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master getName] ne [lindex $clock_sizes 0 end]} {
    continue
  }
  set loads {}
  set worst 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lappend loads $load
    set load_master [[$load getInst] getMaster]
    if {!([$load_master isSequential] || [$load_master isBlock])} {
      continue
    }
    set slew [get_property [sta_pin $load] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $::clock_slew_target || [llength $loads] < 2} {
    continue
  }
  set xs [lmap load $loads {lindex [pin_centre $load] 0}]
  set ys [lmap load $loads {lindex [pin_centre $load] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap load $loads {list $load [lindex [pin_centre $load] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set driver_position [lindex [pin_centre [$inst findITerm Y]] $axis]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set low_centre [expr {[tcl::mathop::+ {*}[lmap item $low {lindex $item 1}]] / double([llength $low])}]
  set high_centre [expr {[tcl::mathop::+ {*}[lmap item $high {lindex $item 1}]] / double([llength $high])}]
  set far [expr {abs($low_centre - $driver_position) > abs($high_centre - $driver_position) ? $low : $high}]
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_split_$split_index]
  set far_net [odb::dbNet_create $block clknet_split_$split_index]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $far_net
  foreach item $far {
    set load [lindex $item 0]
    $load disconnect
    $load connect $far_net
  }
  set sum_x 0
  set sum_y 0
  foreach item $far {
    lassign [pin_centre [lindex $item 0]] load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
  }
  $buffer setLocation [expr {int($sum_x / [llength $far])}] [expr {int($sum_y / [llength $far])}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 930 "[$net getName]: [format %.1f $worst] ps behind [$inst getName], [llength $far] of [llength $loads] loads moved to [$buffer getName]"
  incr split_index
}
utl::info FLW 931 "$split_index clock nets split"
if {$split_index} {
  estimate_parasitics -placement
  size_clock_drivers $clock_sizes
}

stage_report 4_cts_built

# setup and hold at both corners
repair_timing_helper

# port and SRAM inputs that hold repair left short
source [file join [file dirname [info script]] hold_cells.tcl]
hold_cells_at_ports $::env(HOLD_SLACK_MARGIN) 30 port
hold_cells_at_macros $::env(HOLD_SLACK_MARGIN) 30 macro
hold_cells_at_scan_inputs $::env(HOLD_SLACK_MARGIN) 30 scan
detailed_placement
check_placement -verbose

# clock, repair and delay cells join the supply nets
global_connect
estimate_parasitics -placement
stage_report 4_cts

# SRAM clock arrival against the registers that capture its read data
set report [open $::env(REPORTS_DIR)/4_cts_macro_clocks.rpt w]
puts $report [format "%-36s %-20s %-20s %10s %10s %10s %10s" macro gate buffer "late" "read late" "early" "read early"]
foreach macro_clock $::macro_clocks {
  lassign $macro_clock macro_pin gate
  set macro [$macro_pin getInst]
  set read_pins {}
  foreach output [$macro getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [loads_behind [$output getNet]] {
        if {[string match *dbITerm $load] && [[[$load getInst] getMaster] isSequential]} {
          lappend read_pins [sta_pin [[$load getInst] findITerm CLK]]
        }
      }
    }
  }
  set read_pins [lsort -unique $read_pins]
  set pin [sta_pin $macro_pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set read_late [expr {[tcl::mathop::+ {*}[lmap read $read_pins {get_property $read arrival_max_rise}]] / [llength $read_pins]}]
  set read_early [expr {[tcl::mathop::+ {*}[lmap read $read_pins {get_property $read arrival_min_rise}]] / [llength $read_pins]}]
  puts $report [format "%-36s %-20s %-20s %10.1f %10.1f %10.1f %10.1f" [$macro getName] [[$gate getMaster] getName] \
    [[[[driver_of [$macro_pin getNet]] getInst] getMaster] getName] $late $read_late $early $read_early]
}
puts $report ""
puts $report "clock arrival in ps: late at the slow corner, early at the fast corner; read is the mean over the read register's clock pins"
close $report

# the twenty worst clock pins at the slow corner on placement estimates, with their drivers. This runs last: placed
# between the tree's sizing and repair_timing, these slew queries changed what repair found (in tree-step trials on
# clean6's placement, setup -62.8 ps and a stalled hold repair with them, -0.6 and +4.7 ps without).
set clock_pins {}
foreach net [clock_tree_nets {clk pclk}] {
  set driver [driver_of $net]
  set driver_name [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      set slew [get_property [sta_pin $load] slew_max]
      if {[string is double -strict $slew]} {
        lappend clock_pins [list $slew "[[$load getInst] getName]/[[$load getMTerm] getName]" [$net getName] $driver_name]
      }
    }
  }
}
set report [open $::env(REPORTS_DIR)/4_cts_clock_slew.rpt w]
foreach item [lrange [lsort -real -decreasing -index 0 $clock_pins] 0 19] {
  lassign $item slew pin net driver_name
  puts $report [format "%7.1f ps  %s  net %s  driver %s" $slew $pin $net $driver_name]
}
close $report
