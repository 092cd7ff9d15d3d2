set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Every input sits at its gate's non-controlling level, so that an ECO that takes only some inputs gets a working
# gate (NAND2 with B high is an inverter, AOI22 with B1 and B2 low a NAND2 of A1 and A2). The flop's clock is tied low.
# The kit has no MUX2, so AO22x1 with the group's inverter on the select stands for one.
set spare_cells {NAND2x1 high NOR2x1 low INVx1 low AOI22x1 low OAI22x1 high AO22x1 low XOR2x1 low BUFx2 low SDFHx1 low}
set spare_share 0.01

set masters {}
foreach name [concat [dict keys $spare_cells] TIEHIx1 TIELOx1] {
  set master [$db findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 960 "no LVT master ${name}_ASAP7_75t_L for the spare cells"
  }
  lappend masters $name $master
}

set group_width 0
foreach {name master} $masters {
  incr group_width [$master getWidth]
}

# group count from the cells placed now
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr placed
  }
}
set group_count [expr {int(ceil($placed * $spare_share / [dict size $spare_cells]))}]

# rows and the fixed cells in them
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc spare_row_at {rows x y} {
  set found {}
  foreach row $rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      lappend found $row
    }
  }
  return $found
}

# the free run of width sites nearest to x in a row, or "" if the row has none within reach
proc spare_slot {row x width reach taken} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set blocked [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
  set start [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $blocked {
        if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        return $left
      }
    }
  }
  return ""
}

# A lattice over the core, with as many points on rows as there are groups to place. Points over the macros and
# their keep-outs have no row and are dropped, so the lattice is refined until enough points remain.
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
set columns [expr {max(1, int(round(sqrt($group_count * $aspect))))}]
while 1 {
  set lines [expr {max(1, int(round($columns / $aspect)))}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + int(($line + 0.5) * [$core dy] / $lines)}]
      if {[llength [spare_row_at $rows $x $y]]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $group_count} {
    break
  }
  incr columns
}
set pitch [expr {[$core dx] / double($columns)}]

# groups
set group 0
foreach point $points {
  lassign $point x y
  set slot ""
  foreach row [spare_row_at $rows $x $y] {
    set slot [spare_slot $row $x $group_width [expr {int($pitch / 4)}] $taken]
    if {$slot ne ""} {
      break
    }
  }
  if {$slot eq ""} {
    utl::warn FLW 961 "no free run of [expr {$group_width / $site_width}] sites near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um, no spare group there"
    continue
  }
  set row_box [$row getBBox]

  set low [odb::dbNet_create $block spare_${group}_low]
  set high [odb::dbNet_create $block spare_${group}_high]
  set left $slot
  foreach {name master} $masters {
    set inst [odb::dbInst_create $block $master spare_${group}_$name]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$row_box yMin]
    $inst setPlacementStatus FIRM
    incr left [$master getWidth]
    switch $name {
      TIELOx1 {[$inst findITerm L] connect $low}
      TIEHIx1 {[$inst findITerm H] connect $high}
      default {
        set tie [expr {[dict get $spare_cells $name] eq "high" ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm connect $tie
          }
        }
      }
    }
  }
  dict lappend taken [$row_box yMin] [list $slot $left]
  incr group
}

# dont_touch only once the supplies are connected, since global_connect skips a dont_touch cell
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 962 "$group spare groups of [dict size $spare_cells] cells and two tie cells for $placed placed cells, lattice pitch [format %.1f [expr {$pitch / $dbu}]] um"

# spread: spare cells and row area in each tenth of the core (five columns, two lines)
set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report "spare groups      [format %6d $group]"
puts $report "spare cells       [format %6d [expr {$group * [dict size $spare_cells]}]] (tie cells not counted)"
puts $report "placed cells      [format %6d $placed] (before the spares)"
puts $report "share             [format %6.2f [expr {100.0 * $group * [dict size $spare_cells] / $placed}]] %"
puts $report ""
puts $report [format "%-8s %12s %8s %16s" tenth "row um2" spares "per 1000 um2"]
set densities {}
set counts {}
for {set line 0} {$line < 2} {incr line} {
  for {set column 0} {$column < 5} {incr column} {
    set left [expr {[$core xMin] + $column * [$core dx] / 5}]
    set right [expr {[$core xMin] + ($column + 1) * [$core dx] / 5}]
    set bottom [expr {[$core yMin] + $line * [$core dy] / 2}]
    set top [expr {[$core yMin] + ($line + 1) * [$core dy] / 2}]
    set area 0.0
    foreach row $rows {
      set box [$row getBBox]
      set width [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
      set height [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area + double($width) * $height / $dbu / $dbu}]
      }
    }
    set spares 0
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
          incr spares
        }
      }
    }
    set density [expr {$area > 0 ? 1000.0 * $spares / $area : 0.0}]
    lappend counts $spares
    lappend densities $density
    puts $report [format "%-8s %12.0f %8d %16.2f" "[expr {$column + 1}],[expr {$line + 1}]" $area $spares $density]
  }
}
puts $report ""
puts $report [format "spare cells per tenth: min %d, max %d; per 1000 um2 of rows: min %.2f, max %.2f" \
  [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
  [tcl::mathfunc::min {*}$densities] [tcl::mathfunc::max {*}$densities]]
close $report
utl::info FLW 963 [string trim [exec tail -1 $::env(REPORTS_DIR)/spares.rpt]]
