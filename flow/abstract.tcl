# timing view of one corner, and the LEF abstract
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_abstract.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model would take in the latency from the clock's source, so only the block's own tree is counted.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 930 "one corner a session, since with several loaded the fast view gets slow delays"
}
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  # abstract
  set lef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The bloated obstructions start at the lowest shape, 0.133 um above the south edge, so M1 to M7 are obstructed over
  # the whole outline instead. M8 and M9 hold only the supply straps, which are pins, and are left free for the chip.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set obstruction 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {[regexp {^M[1-7]$} $layer]} {
        lappend kept $line "     $outline"
      } elseif {$layer ni {M8 M9}} {
        lappend kept $line
      }
      continue
    } elseif {$obstruction && [regexp {^M[1-9]$} $layer]} {
      continue
    }
    lappend kept $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}
