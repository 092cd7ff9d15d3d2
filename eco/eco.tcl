# Functional ECO on the routed database of the frozen design, run by make through the flow's run target in the eco
# variant: the netlist change of ECO_CHANGE, placed in the fillers' sites, hung on the clock tree and the scan chains,
# with its nets sized and routed globally. The detailed route of the touched nets follows in a
# scratch design of its own (eco/route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/trace.tcl
source $::env(PROJECT_DIR)/flow/report.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set ::start_insts [dict create]
foreach inst [$block getInsts] {
  dict set ::start_insts [$inst getName] 1
}

# the release's own extraction, for every corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_start.spef
}
stage_report 6_0_start

# global route as the frozen flow set it up (flow/grt_layers.tcl, whose repair must not run again here)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} {M2 0.55 M3 0.4 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# netlist delta
# The change is written as cells on the start database's registers and module ports (ECO_CHANGE). A
# register's value is the complement of its QN pin and its D pin takes the next value, as the synthesis maps every
# flop, and module ports keep their polarity.
set ::eco_cells {}
set ::eco_registers {}
set ::eco_siblings [dict create]
set ::eco_touched [dict create]
set ::eco_count 0
set ::eco_register_index [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
    regsub {\$_[A-Z0-9_]+_$} [$inst getName] {} base
    dict set ::eco_register_index $base $inst
  }
}

proc eco_register {base} {
  if {![dict exists $::eco_register_index $base]} {
    utl::error FLW 970 "register $base is not in the start database"
  }
  return [dict get $::eco_register_index $base]
}

proc eco_touch {net} {
  if {![string match eco_* [$net getName]]} {
    dict set ::eco_touched [$net getName] $net
  }
  return $net
}

# the QN net of a start register
proc eco_qn {base} {
  return [eco_touch [[[eco_register $base] findITerm QN] getNet]]
}

# the net at a pin of a start register
proc eco_pin_net {base pin} {
  return [eco_touch [[[eco_register $base] findITerm $pin] getNet]]
}

proc eco_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 971 "net $name is not in the start database"
  }
  return [eco_touch $net]
}

# a new cell on the given input nets; returns its output net
proc eco_gate {master args} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_L] eco_cell_$::eco_count]
  if {$cell eq "NULL"} {
    utl::error FLW 972 "no master ${master}_ASAP7_75t_L"
  }
  set output [odb::dbNet_create $block eco_net_$::eco_count]
  incr ::eco_count
  foreach {pin net} $args {
    [$cell findITerm $pin] connect $net
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend ::eco_cells $cell
  return $output
}

# a new scan flop beside a start register of the same clock; returns its QN net
proc eco_flop {name sibling data} {
  set block [ord::get_db_block]
  set model [eco_register $sibling]
  set flop [odb::dbInst_create $block [$model getMaster] $name]
  if {$flop eq "NULL"} {
    utl::error FLW 973 "cannot create $name"
  }
  set output [odb::dbNet_create $block eco_net_$::eco_count]
  incr ::eco_count
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  lappend ::eco_cells $flop
  lappend ::eco_registers $flop
  dict set ::eco_siblings $name $model
  return $output
}

# a start register's input moves to a new net
proc eco_rewire {base pin net} {
  set iterm [[eco_register $base] findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

source $::env(ECO_CHANGE)
utl::info FLW 974 "netlist delta: [llength $::eco_cells] cells, [llength $::eco_registers] of them registers"

# placement
# Each new cell starts at the mean of the placed cells on its nets (only the driver of a net that it loads, since
# such a net can reach across the block), and cells that touch only new nets settle between their neighbours. The
# legaliser then moves only the new cells, with every start cell locked, into the sites that the fillers left.
proc eco_anchors {cell} {
  set points {}
  set neighbours {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell} {
        continue
      }
      if {[lsearch -exact $::eco_cells $inst] >= 0} {
        lappend neighbours $inst
      } elseif {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend points [$inst getLocation]
      }
    }
  }
  return [list $points $neighbours]
}

set anchors [dict create]
set all_points {}
foreach cell $::eco_cells {
  dict set anchors $cell [eco_anchors $cell]
  lappend all_points {*}[lindex [dict get $anchors $cell] 0]
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $all_points {lindex $point 0}]] / [llength $all_points]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $all_points {lindex $point 1}]] / [llength $all_points]}]
set position [dict create]
foreach cell $::eco_cells {
  dict set position $cell [list $centre_x $centre_y]
}
for {set round 0} {$round < 30} {incr round} {
  foreach cell $::eco_cells {
    lassign [dict get $anchors $cell] points neighbours
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    foreach neighbour $neighbours {
      lappend xs [lindex [dict get $position $neighbour] 0]
      lappend ys [lindex [dict get $position $neighbour] 1]
    }
    if {[llength $xs]} {
      dict set position $cell [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                     [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach cell $::eco_cells {
  lassign [dict get $position $cell] x y
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
}

# Clock wires on M1 and M2 near the new cells are blocked for the legaliser. A new cell under a clock wire sends that
# clock net back to the router, and a rerouted leaf took the worst clock pin from 57.4 to 70.1 ps at TT in trial 4.
proc eco_clock_blockages {margin} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach cell $::eco_cells {
    lassign [$cell getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set reach 20000
  set left [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
  set right [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
  set bottom [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
  set top [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
  set blockages {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    # decoder opcodes: 0 to 3 open a path, 4 and 5 are points, 6 and 7 are vias
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last ""
    for {set opcode [$decoder next]} {$opcode != 12} {set opcode [$decoder next]} {
      if {$opcode <= 3} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$opcode == 4 || $opcode == 5} {
        set point [lrange [$decoder getPoint] 0 1]
        lassign $point bx by
        if {$last ne "" && $layer in {M1 M2} && $bx >= $left && $bx <= $right && $by >= $bottom && $by <= $top} {
          lassign $last ax ay
          lappend blockages [odb::dbBlockage_create $block \
            [expr {min($ax, $bx) - $margin}] [expr {min($ay, $by) - $margin}] \
            [expr {max($ax, $bx) + $margin}] [expr {max($ay, $by) + $margin}]]
        }
        set last $point
      } elseif {($opcode == 6 || $opcode == 7) && $last ne "" && $layer in {M1 M2}} {
        lassign $last ax ay
        if {$ax < $left || $ax > $right || $ay < $bottom || $ay > $top} {
          continue
        }
        lappend blockages [odb::dbBlockage_create $block [expr {$ax - $margin}] [expr {$ay - $margin}] \
          [expr {$ax + $margin}] [expr {$ay + $margin}]]
      }
    }
  }
  return $blockages
}

proc eco_legalise {} {
  set blockages [eco_clock_blockages 60]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_insts [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  utl::info FLW 983 "legalised with [llength $blockages] blockages over clock wires"
}
eco_legalise

# clock
# A new register joins a leaf of its own clock gate (or of the root clock) whose worst slew at TT leaves room for one
# more sink, the nearest first. Where none has room, a new leaf buffer is driven from the net above the nearest
# leaf, beside that leaf's own buffer, as the SRAM clock pins were hung after the tree.
set eco_leaf_slew_room 50
set eco_leaf_buffer BUFx4_ASAP7_75t_L

proc eco_clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {[llength [signal_inputs $inst]] != 1} {
      return ""
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return ""
}

proc eco_leaf_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    sta::redirect_string_begin
    report_slews -scenes typical -digits 2 [$iterm getName]
    set text [sta::redirect_string_end]
    if {![info exists ::eco_slew_shown]} {
      set ::eco_slew_shown 1
      utl::info FLW 984 "report_slews reads: [string map {"\n" " | "} [string trim $text]]"
    }
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      if {$value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

proc eco_distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] u v
  return [expr {abs($x - $u) + abs($y - $v)}]
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $::eco_registers $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set root [eco_clock_root $net]
  if {![dict exists $leaves $root $net]} {
    dict set leaves $root $net [driver_of $net]
  }
}

set leaf_of [dict create]
set leaf_buffers {}
foreach register $::eco_registers {
  set name [$register getName]
  set origin [eco_clock_root [[[dict get $::eco_siblings $name] findITerm CLK] getNet]]
  if {![dict exists $leaves $origin]} {
    utl::error FLW 975 "no leaf of $origin for $name"
  }
  set choices {}
  dict for {net driver} [dict get $leaves $origin] {
    lappend choices [list [eco_distance $register [$driver getInst]] $net]
  }
  set chosen ""
  foreach choice [lrange [lsort -integer -index 0 $choices] 0 4] {
    set net [lindex $choice 1]
    set slew [eco_leaf_slew $net]
    if {$slew <= $eco_leaf_slew_room} {
      set chosen $net
      break
    }
    utl::info FLW 976 "$name: leaf [$net getName] is at [format %.1f $slew] ps at TT, no room"
  }
  if {$chosen eq ""} {
    set net [lindex [lsort -integer -index 0 $choices] 0 1]
    set driver [dict get $leaves $origin $net]
    set above [[lindex [signal_inputs [$driver getInst]] 0] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $eco_leaf_buffer] eco_clkbuf_[llength $leaf_buffers]]
    set chosen [odb::dbNet_create $block eco_clknet_[llength $leaf_buffers]]
    $chosen setSigType CLOCK
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $chosen
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_cells $buffer
    lappend leaf_buffers $buffer
    dict set ::eco_touched [$above getName] $above
    utl::info FLW 977 "$name: new leaf buffer [$buffer getName] on [$above getName]"
  }
  [$register findITerm CLK] connect $chosen
  dict set ::eco_touched [$chosen getName] $chosen
  dict set leaf_of $name $chosen
  utl::info FLW 978 "$name: clock leaf [$chosen getName] ([format %.1f [eco_leaf_slew $chosen]] ps at TT with it)"
}
if {[llength $leaf_buffers]} {
  eco_legalise
}

# scan
# Each new register goes into a chain between two consecutive flops of its own clock leaf (of the leaf above a new
# leaf buffer), the pair nearest to it, so that its shift steps need no more hold than the leaf's own.
set chains {}
set stream [open $::env(ECO_START_CHAINS)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+) \d+ flops$} $line -> index scan_in scan_out]} {
    lappend chains [list $index $scan_in $scan_out {}]
  } elseif {[string trim $line] ne ""} {
    lset chains end 3 [concat [lindex $chains end 3] [list [string trim $line]]]
  }
}
close $stream

proc eco_leaf_of {name} {
  return [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
}

foreach register $::eco_registers {
  set name [$register getName]
  set leaf [dict get $leaf_of $name]
  if {[driver_of $leaf] ne "NULL" && [lsearch -exact $leaf_buffers [[driver_of $leaf] getInst]] >= 0} {
    set leaf [[lindex [signal_inputs [[driver_of $leaf] getInst]] 0] getNet]
  }
  set best ""
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain 3]
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set previous [lindex $flops $index]
      set next [lindex $flops [expr {$index + 1}]]
      if {[eco_leaf_of $previous] ne $leaf || [eco_leaf_of $next] ne $leaf} {
        continue
      }
      set distance [eco_distance $register [$block findInst $next]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $index $previous $next]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 979 "$name: no two consecutive flops of leaf [$leaf getName] in a chain"
  }
  lassign $best distance chain index previous next
  set next_inst [$block findInst $next]
  set shift_in [[$next_inst findITerm SI] getNet]
  [$register findITerm SI] connect $shift_in
  [$register findITerm SE] connect [[$next_inst findITerm SE] getNet]
  [$next_inst findITerm SI] disconnect
  [$next_inst findITerm SI] connect [[$register findITerm QN] getNet]
  dict set ::eco_touched [$shift_in getName] $shift_in
  dict set ::eco_touched [[[$next_inst findITerm SE] getNet] getName] [[$next_inst findITerm SE] getNet]
  lset chains $chain 3 [linsert [lindex $chains $chain 3] [expr {$index + 1}] $name]
  utl::info FLW 980 "$name: chain $chain between $previous and $next"
}

set stream [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index scan_in scan_out flops
  puts $stream "chain $index $scan_in $scan_out [llength $flops] flops"
  foreach flop $flops {
    puts $stream "  $flop"
  }
}
close $stream

# sizing
# The new cells come from the change's gate list, unbuffered. Slew, capacitance and fanout are repaired on placement
# estimates with every start cell and net held, so that only the new cells and nets change.
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $::start_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# A start net that took new loads keeps them only while its slew at SS stays well inside the limit of 320 ps;
# otherwise the new loads move behind a buffer of their own beside the driver, so that the start net is loaded
# almost as before. In the first trial a context register's QN, with a masked compare and a shift input on it,
# reached 0.3461 ns once extracted; with the buffer beside the new loads it still reached 0.3451 ns.
set eco_slew_ceiling 250
proc eco_net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    sta::redirect_string_begin
    report_slews -scenes slow -digits 1 [$iterm getName]
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [sta::redirect_string_end]] {
      if {$value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}
set buffered 0
foreach net [dict values $::eco_touched] {
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $::start_insts [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {![llength $new_loads]} {
    continue
  }
  set slew [eco_net_slew $net]
  if {$slew <= $eco_slew_ceiling} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] eco_buffer_$buffered]
  set behind [odb::dbNet_create $block eco_net_buffer_$buffered]
  $net setDoNotTouch 0
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $behind
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $behind
  }
  $net setDoNotTouch 1
  # beside the driver, so that the start net gains only a short stub and the buffer drives the long wire
  lassign [[[driver_of $net] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::eco_cells $buffer
  utl::info FLW 982 "[$net getName] reached [format %.1f $slew] ps at SS: its [llength $new_loads] new loads move behind [$buffer getName]"
  incr buffered
}
if {$buffered} {
  eco_legalise
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $::start_insts [$inst getName]] && [lsearch -exact $::eco_cells $inst] < 0} {
    lappend ::eco_cells $inst
  }
}
eco_legalise
stage_report 6_eco_placed

# global route of the touched nets
foreach net [dict values $::eco_touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set stream [open $::env(RESULTS_DIR)/6_eco_touched.txt w]
puts $stream [join [lsort [dict keys $::eco_touched]] "\n"]
close $stream
utl::info FLW 981 "[llength $::eco_cells] cells added, [dict size $::eco_touched] start nets touched"
orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
write_sdc $::env(RESULTS_DIR)/6_eco_grt.sdc
write_def $::env(RESULTS_DIR)/6_eco_grt.def
# new cells and their outlines, for the route (eco/hold_nets.py)
set stream [open $::env(RESULTS_DIR)/6_eco_grt_keepout.txt w]
foreach cell $::eco_cells {
  set box [$cell getBBox]
  puts $stream "[$cell getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
