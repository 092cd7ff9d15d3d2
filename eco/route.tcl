# Detailed route of the ECO's nets in a scratch design read from DEF, where every net that keeps its wires is a
# special net (eco/hold_nets.py). The router routes the rest and checks them against the held shapes, and only their
# wiring goes back into the ECO's database (eco/splice_nets.py). On the routed database itself the router's first
# pass went over the whole block and reported 1,008 markers at 30% of it on the unchanged layout (runs/eco.rst).
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(ECO_ROUTE)_hold.def

# global route as the frozen flow set it up (flow/grt_layers.tcl)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} {M2 0.55 M3 0.4 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

set drc_report $::env(REPORTS_DIR)/$::env(ECO_ROUTE)_drc.rpt
set start [clock seconds]
# A pin without an access point (DRT-1231, or DRT-0073 in pin access) stops the router. The held nets on the cells
# within 5 um of that pin's cell are then listed, for make to release them and route again, and no wiring is written
# (eco/route_blocked.tcl). Any other error stops the step.
source [file join [file dirname [info script]] route_blocked.tcl]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 64} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {$message ni {DRT-1231 DRT-0073}} {
    error $message
  }
  set cells [eco_blocked_cells $log]
  if {![llength $cells]} {
    error "detailed route stopped on $message, but its log names no pin"
  }
  set nets [eco_blocked_nets [ord::get_db_block] $cells 5]
  set stream [open $::env(RESULTS_DIR)/$::env(ECO_ROUTE)_blocked.txt w]
  puts -nonewline $stream [join $nets "\n"]
  close $stream
  close [open $drc_report w]
  utl::warn FLW 985 "detailed route stopped on $message at [join $cells {, }]: [llength $nets] held nets around them are released"
  return
}
utl::info FLW 986 "detailed route of [llength [lmap net [[ord::get_db_block] getNets] {expr {[$net isSpecial] ? [continue] : $net}}]] nets took [expr {[clock seconds] - $start}] s"
# the router writes its report only when markers are left
if {![file exists $drc_report]} {
  close [open $drc_report w]
}
set markers [regexp -all {violation type} [exec cat $drc_report]]
utl::info FLW 987 "$markers router markers left"
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_ROUTE)_antennas.log
write_def $::env(RESULTS_DIR)/$::env(ECO_ROUTE)_nets.def
