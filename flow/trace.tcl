proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# the port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      break
    }
  }
  return ""
}

# the register behind a data pin, through buffers and inverters
proc register_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {[llength [signal_inputs $inst]] != 1} {
      return NULL
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return NULL
}

# the pins and ports that a net reaches, through buffers and inverters
proc loads_behind {net} {
  set found [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[$master isSequential] || [$master isBlock] || [llength [signal_inputs $inst]] != 1 || [llength $outputs] != 1} {
      lappend found $iterm
    } elseif {[[lindex $outputs 0] getNet] ne "NULL"} {
      lappend found {*}[loads_behind [[lindex $outputs 0] getNet]]
    }
  }
  return $found
}

proc excluded_from_scan {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# a synchronizer's first stage: named in SYNC_FIRST_STAGES, or fed straight from a register of the other clock
proc synchronizer_first_stage {inst} {
  foreach pattern $::env(SYNC_FIRST_STAGES) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set upstream [register_behind [[$inst findITerm D] getNet]]
  if {$upstream eq "NULL" || [$upstream findITerm CLK] eq "NULL"} {
    return 0
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  return [expr {[clock_source [[$upstream findITerm CLK] getNet]] ne $clock}]
}

# the nets of the clock trees below the clock ports, through buffers, inverters and clock gates
proc clock_tree_nets {ports} {
  set block [ord::get_db_block]
  set nets {}
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lappend nets $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name] && [[$load getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {[string match BUF* $name] || [string match INV* $name]} {
        set output [$inst findITerm Y]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}
