# The platform estimates clock wires at 51 ohm/um, far above the upper layers that carry the tree (M5 has 19).
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] trace.tcl]

# Each unit gate drives the root of its unit's subtree, which an ICGx1 does slowly enough to deepen the whole tree
# (run trial21: setup -49.6 ps and port skew 105.7 ps after the tree step, -26.3 ps and 77.2 ps with ICGx5).
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_clock_gate/u_icg [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
  }
}

# Every SRAM is clocked by a gate of its own (any clock gate whose output reaches a macro clock pin). The gate's
# clock pin, not the macro's, is taken off its clock net here and joined to the built tree afterwards: the tree builder
# then sees neither gate nor macro, so it neither puts the macro on a macro tree of its own, well ahead of the
# registers that capture its read data, nor leaves the ICGx1 to drive the 25 fF macro pin from wherever it was placed.
set block [ord::get_db_block]
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_pin [$inst findITerm clk]
  set net [$macro_pin getNet]
  set gate NULL
  for {set depth 0} {$depth < 8 && $net ne "NULL" && $gate eq "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      set gate $driver_inst
    } elseif {[llength [signal_inputs $driver_inst]] == 1} {
      set net [[lindex [signal_inputs $driver_inst] 0] getNet]
    } else {
      break
    }
  }
  if {$gate eq "NULL"} {
    utl::error FLW 921 "[$inst getName] has no clock gate in front of its clock pin"
  }

  # the gate's clock source, kept as its driver, since the tree builder moves the sinks to nets of its own
  set gate_clock [$gate findITerm CLK]
  set source [$gate_clock getNet]
  if {[llength [$source getBTerms]]} {
    set source_driver [lindex [$source getBTerms] 0]
  } else {
    set source_driver [driver_of $source]
  }
  if {$source_driver eq "NULL"} {
    utl::error FLW 922 "the clock net [$source getName] of [$gate getName] has no driver"
  }
  lappend ::macro_clocks [list $macro_pin $gate $source_driver]
  $gate_clock disconnect
}
utl::info FLW 920 "[llength $::macro_clocks] SRAM clock gates held back from the tree"
