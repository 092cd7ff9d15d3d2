source [file join [file dirname [info script]] report.tcl]

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The register clock pins below a clock net, through the tree's buffers and through clock gates, each with its tap:
# for a register on the free tree the net above its leaf buffer (or its own net where no buffer drives it), for a
# register behind a gate the free net at that gate's clock pin. A macro clocked from the tap, through its own gate
# and buffer, then trails the register by about one buffer's delay.
proc register_leaves {net} {
  set leaves {}
  set pending [list [list $net ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gate_tap
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match BUF* $name]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $gate_tap]
        }
      } elseif {[string match ICG* $name]} {
        if {[[$load getMTerm] getName] ne "CLK"} {
          continue
        }
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$gate_tap eq "" ? $net : $gate_tap}]]
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        if {$gate_tap ne ""} {
          lappend leaves [list $load $gate_tap]
        } else {
          set tap $net
          set leaf_driver [driver_of $net]
          if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
            set tap [[[$leaf_driver getInst] findITerm A] getNet]
          }
          lappend leaves [list $load $tap]
        }
      }
    }
  }
  return $leaves
}

# Each SRAM's gate takes its clock from the tap of the nearest register on the gate's own clock (above), so that the
# macro's edge, one gate and one buffer below the tap, trails the neighbouring registers and its read register by
# about one clock buffer's delay. The macro's 25 fF clock pin gets a BUFx12 of its own behind the gate, which
# alone would give it about 210 ps of slew. Gate and buffer go beside the macro's clock pin, and the legaliser
# moves them out of its keep-out.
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
  foreach leaf [register_leaves $source] {
    lassign $leaf register_pin register_tap
    lassign [pin_centre $register_pin] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $register_pin
      set tap $register_tap
    }
  }
  if {$best eq ""} {
    utl::error FLW 927 "no register leaf below [$source getName] for [$gate getName]"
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
  utl::info FLW 928 "[[$macro_pin getInst] getName] clocked by [$gate getName] and [$buffer getName] from [$tap getName], above the leaf of [[$best getInst] getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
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
set clock_slew_target 48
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
      if {$slew > $clock_slew_target && $size >= 0 && $size < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
        incr upsized
      }
    }
  }
  utl::info FLW 929 "pass $pass: $upsized of [dict size $driver_worst] clock drivers sized up for slew above $clock_slew_target ps at the slow corner"
  estimate_parasitics -placement
  if {!$upsized} {
    break
  }
}
stage_report 4_cts_built

# setup and hold at both corners
repair_timing_helper

# port and SRAM inputs that hold repair left short
source [file join [file dirname [info script]] hold_cells.tcl]
hold_cells_at_ports $::env(HOLD_SLACK_MARGIN) 30 port
hold_cells_at_macros $::env(HOLD_SLACK_MARGIN) 30 macro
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
