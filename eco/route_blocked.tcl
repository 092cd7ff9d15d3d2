# What eco/route.tcl does when the router stops on a pin that it cannot reach. The router's error carries only its
# message identifier, so the log that it printed is kept as text and read here.

# The cells named by the router's pin-access errors: DRT-1231 ("Pin INST/PIN does not have access point") and
# DRT-0073 ("No access point for INST/PIN"). An instance name may hold '/' itself, so the pin is the last field.
proc eco_blocked_cells {text} {
  set cells [dict create]
  foreach line [split $text \n] {
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+)/[^/\s]+ does not have} $line -> cell] ||
        [regexp {\[ERROR DRT-0073\] No access point for (\S+)/[^/\s.]+\.?\s*$} $line -> cell]} {
      dict set cells $cell 1
    }
  }
  return [dict keys $cells]
}

# The held nets (special nets that are not supplies) on every cell within reach microns of the given cells. A name
# that the database does not have is an error, since the route would otherwise run again with nothing released.
proc eco_blocked_nets {block cells reach} {
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the router named cell $name, which the design does not have"
    }
    lappend boxes [$inst getBBox]
  }
  set nets [dict create]
  foreach near [$block getInsts] {
    set other [$near getBBox]
    set close 0
    foreach box $boxes {
      if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach &&
          [$other yMax] >= [$box yMin] - $reach && [$other yMin] <= [$box yMax] + $reach} {
        set close 1
        break
      }
    }
    if {!$close} {
      continue
    }
    foreach iterm [$near getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [lsort [dict keys $nets]]
}
