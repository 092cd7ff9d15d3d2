# Run as: CHECK_DESIGN=path/to/design.odb|netlist.v openroad -exit -no_init -no_splash scripts/slvt_share.tcl
set limit 28.0

if {![info exists ::env(CHECK_DESIGN)] || ![file readable $::env(CHECK_DESIGN)]} {
  puts "FAIL slvt_share: CHECK_DESIGN names no readable design"
  exit 1
}
set design $::env(CHECK_DESIGN)

# a netlist is linked against the kit's LEF views
if {[file extension $design] eq ".odb"} {
  set failed [catch {read_db $design} message]
} else {
  set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7 lef]
  set failed [catch {
    read_lef $platform/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
      read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef [glob $platform/fakeram*.lef] {
      read_lef $lef
    }
    read_verilog $design
    link_design epdcch_bd
  } message]
}
if {$failed} {
  puts "FAIL slvt_share: cannot read $design: $message"
  exit 1
}

# Taps, fill and decaps are left out: they have no logic function, and the final netlist omits them,
# so the database and the netlist of one layout give the same count.
set counts [dict create SL 0 L 0 R 0]
set physical 0
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] && [dict exists $counts $flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown]} {
  puts "FAIL slvt_share: [llength $unknown] cells of no known threshold flavour, such as [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL slvt_share: no standard cells in $design"
  exit 1
}

puts "rule: every standard cell with a logic function is counted, taps, fill and decaps ($physical) and macros ($macros) are not"
foreach {flavour name} {SL SLVT L LVT R RVT} {
  puts [format "%-5s %7d  %5.1f%%" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts [format "%-5s %7d" all $total]

set share [expr {100.0 * [dict get $counts SL] / $total}]
set summary [format "SLVT %.2f%% of %d cells, limit %.0f%%" $share $total $limit]
if {$share > $limit} {
  puts "FAIL slvt_share: $summary"
  exit 1
}
puts "PASS slvt_share: $summary"
