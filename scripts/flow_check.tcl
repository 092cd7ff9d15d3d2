# Run through ORFS ('make run'), which exports the flow's settings.
# CHECK_ODB is the placed database. Each timing mode is read in a session of its own.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] .. flow trace.tcl]

set failures 0
proc verdict {name passed {detail ""}} {
  global failures
  if {$passed} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# true if two boxes share some area
proc overlapping {first second} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  return [expr {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# constraints of one mode
if {[info exists ::env(CHECK_MODE)]} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(CHECK_ODB)
  set mode $::env(CHECK_MODE)
  if {$mode eq "flow"} {
    set sdc constraints/func.sdc
    set ::env(FLOW_TEST_PINS_FREE) 1
  } else {
    set sdc constraints/$mode.sdc
    unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
  }

  # An object query that finds nothing fails here, where the timer would only warn.
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::strict_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [::strict_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set read_failed [catch {read_sdc $sdc} message]
  verdict "$mode constraints read" [expr {!$read_failed}] $message

  if {!$read_failed} {
    # With scan_en held at 1, the kit's clock gate passes no rising edge to the timer, so registers behind a gate lose their clock
    # in shift. The flow mode times them with scan_en free.
    set checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks}
    if {$mode eq "shift"} {
      set checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
    }
    # A clock pin tied to a constant (a spare flop's) has no clock to miss, so it is taken out of the unclocked list.
    if {"-no_clock" in $checks} {
      set checks [lsearch -all -inline -not -exact $checks -no_clock]
      set unclocked {}
      foreach finding [sta::check_timing_cmd 0 0 0 1 0 0 0] {
        foreach name [lrange $finding 1 end] {
          set pin [get_pins -quiet $name]
          if {![llength $pin] || [sta::pin_sim_logic_value $pin] ni {0 1}} {
            lappend unclocked $name
          }
        }
      }
      verdict "$mode unclocked registers" [expr {![llength $unclocked]}] "[llength $unclocked], such as [lrange $unclocked 0 2]"
    }
    verdict "$mode constraints complete" [check_setup -verbose {*}$checks] "check_setup lists the unconstrained or unclocked items above"
  }
  exit [expr {$failures > 0}]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {int($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]

# starting utilization and outline, from the floorplan before taps and repair
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
  set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
verdict "utilization [format %.1f $utilization]% at floorplan" [expr {abs($utilization - 46.0) <= 1.0}] "not within 1% of 46%"
set aspect [expr {[$floorplan_core dx] / double([$floorplan_core dy])}]
verdict "core [format %.1f [microns [$floorplan_core dx]]] x [format %.1f [microns [$floorplan_core dy]]] um" [expr {abs($aspect - 1.5) <= 0.01}] "width over height is [format %.3f $aspect], not 3:2"

# macros
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
verdict "macro count" [expr {[llength $macros] == 8}] "found [llength $macros], expected 8"
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  verdict "macro orientation $name" [expr {[$inst getOrient] in {R0 MY}}] "[$inst getOrient], only R0 and MY keep the M4 pins horizontal"
  verdict "macro inside core $name" [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "outside the core"
  verdict "macro on south edge $name" [expr {[$box yMin] == [$core yMin]}] "its bottom is [microns [expr {[$box yMin] - [$core yMin]}]] um above the core's"
  verdict "macro on grid $name" [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "origin off the manufacturing grid"
  verdict "macro fixed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "status [$inst getPlacementStatus]"
  foreach other $macros {
    if {$other ne $inst && [overlapping [box_of $inst] [box_of $other]]} {
      verdict "macro overlap $name" 0 "overlaps [$other getName]"
    }
  }
}

# bank order along the south edge: facing tone pairs, then estimate and survivor banks
proc by_bank {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set tone [by_bank fakeram_256x128]
set estimate [by_bank fakeram_32x46]
set survivor [by_bank fakeram7_128x64]
verdict "tone bank orientations" [expr {[lmap inst $tone {$inst getOrient}] eq {MY R0 MY R0}}] \
  "[lmap inst $tone {$inst getOrient}], expected MY R0 MY R0"
foreach {west east} $tone {
  set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  verdict "tone pair channel [$west getName]" [expr {$channel >= 18.0 && $channel <= 22.0}] "$channel um, expected about 20"
}
set ordered [concat $tone $estimate $survivor]
for {set index 1} {$index < [llength $ordered]} {incr index} {
  set previous [lindex $ordered [expr {$index - 1}]]
  set inst [lindex $ordered $index]
  verdict "bank order [$inst getName]" [expr {[[$inst getBBox] xMin] >= [[$previous getBBox] xMax]}] "not east of [$previous getName]"
}
verdict "estimate bank orientations" [expr {[lsort -unique [lmap inst $estimate {$inst getOrient}]] eq {MY}}] "pins must face east"
verdict "survivor bank orientations" [expr {[lsort -unique [lmap inst $survivor {$inst getOrient}]] eq {R0}}] "pins must face west"

# SRAM clocks: each macro clock pin behind a clock gate with a live enable, through a clock buffer of drive 12 or
# more once the tree is built
proc constant_net {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [expr {![llength [$net getBTerms]]}]
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return 1
    }
    if {[llength [signal_inputs $inst]] != 1} {
      return 0
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return 0
}

set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
foreach inst $macros {
  set problem ""
  set net [[$inst findITerm clk] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
  set buffer NULL
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set driver [driver_of [[$buffer findITerm A] getNet]]
  }
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set problem "no clock gate drives its clock pin[expr {$buffer eq "NULL" ? "" : " through [$buffer getName]"}]"
  } elseif {[constant_net [[[$driver getInst] findITerm ENA] getNet]]} {
    set problem "the enable of [[$driver getInst] getName] is constant"
  } elseif {$tree_built && ($buffer eq "NULL" || ![regexp {^BUFx(\d+)} [[$buffer getMaster] getName] -> drive] || $drive < 12)} {
    set problem "no clock buffer of drive 12 or more between [[$driver getInst] getName] and the clock pin"
  }
  verdict "macro clock [$inst getName]" [expr {$problem eq ""}] $problem
}

# keep-outs: no row and no cell within the halo of a macro
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  set rows 0
  foreach row [$block getRows] {
    if {[overlapping [box_of $row] $keep_out]} {
      incr rows
    }
  }
  set cells 0
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [overlapping [box_of $cell] $keep_out]} {
      incr cells
    }
  }
  verdict "keep-out [$inst getName]" [expr {$rows == 0 && $cells == 0}] "$rows rows and $cells cells within [microns $halo] um"
}

# pin sides
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set tone_top 0
foreach inst $tone {
  set tone_top [expr {max($tone_top, [[$inst getBBox] yMax])}]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap pin [$bterm getBPins] {lmap box [$pin getBoxes] {[$box getTechLayer] getName}}]]
    verdict "supply pins $name" [expr {[llength $layers] && [lsort -unique [concat {*}$layers]] in {{M8 M9} M8 M9}}] "on [concat {*}$layers], expected M8 and M9"
    continue
  }
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  switch -glob $name {
    tone_* {
      verdict "pin $name" [expr {$side eq "west" && [$box yMin] > $tone_top}] "on the $side edge, expected west above the tone banks"
    }
    res_* {
      verdict "pin $name" [expr {$side eq "east" && [$box yMax] < $die_middle}] "on the $side edge, expected the south half of the east edge"
    }
    apb_* - pclk - presetn {
      verdict "pin $name" [expr {$side eq "east" && [$box yMin] > $die_middle}] "on the $side edge, expected the north half of the east edge"
    }
    default {
      verdict "pin $name" [expr {$side eq "north"}] "on the $side edge, expected north"
    }
  }
}

# routing layers
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set bottom_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
verdict "top routing layer $::env(MAX_ROUTING_LAYER)" [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "signal routing must stop at M7"
verdict "bottom routing layer $::env(MIN_ROUTING_LAYER)" [expr {[$bottom_layer getRoutingLevel] >= 1}] "not a routing layer"
set above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
          incr above
        }
      }
    }
  }
  # a routed database: the wire's paths and vias (decoder opcodes 0 to 3 open a path, 7 is a technology via)
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set opcode [$decoder next]} {$opcode != 12} {set opcode [$decoder next]} {
      set layer ""
      if {$opcode <= 3} {
        set layer [$decoder getLayer]
      } elseif {$opcode == 7} {
        set layer [[$decoder getTechVia] getTopLayer]
      }
      if {$layer ne "" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        incr above
      }
    }
  }
}
verdict "signal shapes above M7" [expr {$above == 0}] "$above found"

# scan flops: only the four reset synchronizer flops of SCAN_EXCLUDE stay without scan
set plain {}
set excluded 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[excluded_from_scan [$inst getName]]} {
    incr excluded
  } elseif {[string match spare_* [$inst getName]]} {
    continue
  } elseif {[string match SDF* [$master getName]]} {
    lappend scan_flops $inst
  } else {
    lappend plain [$inst getName]
  }
}
verdict "no plain flops" [expr {![llength $plain]}] "[llength $plain] left, such as [lrange $plain 0 2]"
verdict "reset synchronizer flops" [expr {$excluded == 4}] "$excluded match SCAN_EXCLUDE, expected 4"

# scan chains, traced from each scan_in through the SI and QN pins and the scan_en gate to its scan_out
set enabled [dict create]
foreach load [loads_behind [[$block findBTerm scan_en] getNet]] {
  dict set enabled $load 1
}
set gates [dict create]
for {set chain 0} {$chain < 9} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver [driver_of [$scan_out getNet]]
  while {$driver ne "NULL" && [llength [signal_inputs [$driver getInst]]] == 1} {
    set driver [driver_of [[lindex [signal_inputs [$driver getInst]] 0] getNet]]
  }
  if {$driver eq "NULL"} {
    continue
  }
  set gate [$driver getInst]
  set gate_inputs [signal_inputs $gate]
  set gated [lmap iterm $gate_inputs {expr {[dict exists $enabled $iterm] ? $iterm : [continue]}}]
  verdict "scan_out\[$chain\] gated by scan_en" [expr {[llength $gate_inputs] == 2 && [llength $gated] == 1}] "driven by [$gate getName]"
  dict set gates $gate $scan_out
}

set on_chain [dict create]
for {set chain 0} {$chain < 9} {incr chain} {
  set clock [expr {$chain < 8 ? "clk" : "pclk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set problem ""
  set last NULL
  while {$problem eq "" && $net ne "NULL"} {
    set next {}
    foreach load [loads_behind $net] {
      if {[string match *dbBTerm $load]} {
        continue
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next $load
      } elseif {[dict exists $gates [$load getInst]] && ![dict exists $enabled $load]} {
        lappend next [dict get $gates [$load getInst]]
      }
    }
    if {[llength $next] != 1} {
      set problem "[llength $next] scan loads after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
      break
    }
    set load [lindex $next 0]
    if {[string match *dbBTerm $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        set problem "ends on [$load getName]"
      }
      break
    }
    set last [$load getInst]
    if {[dict exists $on_chain $last]} {
      set problem "[$last getName] is on two chains"
      break
    }
    dict set on_chain $last $chain
    incr length
    if {[clock_source [[$last findITerm CLK] getNet]] ne $clock} {
      set problem "[$last getName] is not clocked by $clock"
    }
    if {![dict exists $enabled [$last findITerm SE]]} {
      set problem "[$last getName] has no scan enable"
    }
    set net [[$last findITerm QN] getNet]
  }
  if {$problem eq "" && $last ne "NULL" && [synchronizer_first_stage $last]} {
    set problem "ends on the synchronizer first stage [$last getName]"
  }
  verdict "scan chain $chain, $length flops on $clock" [expr {$problem eq "" && $length > 0}] $problem
}
verdict "every scan flop on a chain" [expr {[dict size $on_chain] == [llength $scan_flops]}] \
  "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops are on no chain"

# spare cells: complete groups, fixed, dont_touch, inputs on tie cells, outputs open, off the chains
set spare_cells {AO22x1 AOI22x1 BUFx2 INVx1 NAND2x1 NOR2x1 OAI22x1 SDFHx1 TIEHIx1 TIELOx1 XOR2x1}
set groups [dict create]
set standard_cells 0
set problems {}
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr standard_cells
  }
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group cell]} {
    continue
  }
  dict lappend groups $group $cell
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {![$inst isDoNotTouch]} {
    lappend problems "$name is not dont_touch"
  }
  if {[dict exists $on_chain $inst]} {
    lappend problems "$name is on scan chain [dict get $on_chain $inst]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend problems "$pin is not tied"
      }
    } elseif {$net ne "NULL" && ![string match TIE* [$master getName]]} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        lappend problems "$pin is loaded"
      }
    }
  }
  if {![string match TIE* $cell]} {
    incr spare_count
  }
}
set incomplete [dict filter $groups script {group cells} {expr {[lsort $cells] ne $spare_cells}}]
verdict "spare cells, [dict size $groups] groups" [expr {[dict size $groups] && ![dict size $incomplete]}] \
  "[dict size $incomplete] groups differ from $spare_cells, such as [lrange [dict keys $incomplete] 0 2]"
verdict "spare share [format %.2f [expr {100.0 * $spare_count / max(1, $standard_cells)}]]% of $standard_cells cells" \
  [expr {$spare_count >= 0.008 * $standard_cells}] "fewer than 0.8% of the standard cells"
verdict "spare cells fixed, tied, open and off the chains" [expr {![llength $problems]}] \
  "[llength $problems] problems, such as [lrange $problems 0 2]"

# placement legality and supplies
set illegal [catch {check_placement -verbose} message]
verdict "placement legal" [expr {!$illegal && (![string is integer -strict $message] || $message == 0)}] $message
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [$iterm getSigType])} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins connected" [expr {![llength $unconnected]}] "[llength $unconnected] unconnected, such as [lrange $unconnected 0 2]"

# The platform leaves M8 and M9 without resistance, which stops the grid analysis, so they take the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net} message]
  verdict "power grid $net" [expr {!$broken}] $message
}

# timing modes
foreach mode {func shift flow} {
  set status [catch {exec env CHECK_MODE=$mode $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr}]
  verdict "mode $mode" [expr {!$status}] "see the lines above"
}

puts "[expr {$failures ? "FLOW CHECK FAIL" : "FLOW CHECK PASS"}] ($failures failed)"
exit [expr {$failures > 0}]
