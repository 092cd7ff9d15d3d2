source [file join [file dirname [info script]] report.tcl]

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ungated clk nets, from the port down through the tree's buffers
set block [ord::get_db_block]
set ungated {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend ungated $net
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      continue
    }
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# register clock pins on those nets
set register_pins {}
foreach net $ungated {
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend register_pins $load
    }
  }
}
if {![llength $register_pins]} {
  utl::error FLW 921 "no ungated register leaf found on clk"
}

# Each SRAM is clocked from the net above the leaf of its nearest register, through a clock buffer of its own beside
# that leaf's buffer, so that it arrives with the leaf's registers. Hung on the leaf net itself, as before, its 25 fF
# clock pin joined a BUFx8 leaf that CTS had sized for registers only, and that leaf's edge reached 63.7 ps at TT
# against the limit of 60 (run clean2, u_est_bank[1] on clknet_leaf_427_clk_regs).
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_index 0
foreach sram_pin $::sram_clock_pins {
  lassign [pin_centre $sram_pin] x y
  set best ""
  set best_distance inf
  foreach register_pin $register_pins {
    lassign [pin_centre $register_pin] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $register_pin
    }
  }
  set leaf [$best getNet]
  set leaf_driver NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "NULL" || [[$leaf_driver findITerm A] getNet] eq "NULL"} {
    utl::error FLW 927 "leaf net [$leaf getName] has no buffer driving it"
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $sram_pin connect $net
  # the buffer starts beside the leaf buffer, whose input net it shares; the legaliser below finds it a site
  $buffer setLocation {*}[[$leaf_driver getBBox] xMin] [[$leaf_driver getBBox] yMin]
  $buffer setPlacementStatus PLACED
  incr sram_index
  utl::info FLW 928 "[[$sram_pin getInst] getName] clocked by [$buffer getName] from [$parent getName], beside the leaf of [[$best getInst] getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away"
}

# shift steps between registers on the same clock leaf, before timing is read and repaired
source [file join [file dirname [info script]] scan_reorder.tcl]
scan_reorder $::env(REPORTS_DIR)/scan_chains.txt

# Port budgets count from the registers' mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder sizes leaf buffers by its own slew model, which left ordinary leaves at up to 48 ps at TT and
# 66 ps at SS once extracted (run clean2). Each buffer whose clock sinks see more than 48 ps at the slow corner on
# these estimates steps up one size, so that the extracted slew keeps a margin under 60 ps at TT.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_slew_target 48
set leaf_worst [dict create]
foreach sink [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set slew [get_property $sink slew_max]
  if {![string is double -strict $slew]} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {![dict exists $leaf_worst $inst] || [dict get $leaf_worst $inst] < $slew} {
      dict set leaf_worst $inst $slew
    }
  }
}
set upsized 0
dict for {inst slew} $leaf_worst {
  set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
  if {$slew > $clock_slew_target && $size >= 0 && $size < [llength $clock_sizes] - 1} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
    incr upsized
  }
}
utl::info FLW 929 "$upsized of [dict size $leaf_worst] clock drivers of register and SRAM pins sized up for slew above $clock_slew_target ps at the slow corner"
estimate_parasitics -placement
stage_report 4_cts_built

# setup and hold at both corners
repair_timing_helper

# port inputs that hold repair left short
source [file join [file dirname [info script]] hold_cells.tcl]
hold_cells_at_ports $::env(HOLD_SLACK_MARGIN) 30 port
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report 4_cts
