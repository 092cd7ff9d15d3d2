# Run as: FLOORPLAN_ODB=2_1_floorplan.odb CHECK_ODB=6_final.odb openroad -exit -no_init -no_splash scripts/utilization.tcl
set target 46.0
set tolerance 0.5

# standard cells and macros over the core, without fill and decaps
proc utilization {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    error "$path has no core area"
  }
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set result [list [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {$cell_area / $scale}] [expr {$macro_area / $scale}] [expr {$core_area / $scale}]]
  odb::dbDatabase_destroy $db
  return $result
}

foreach variable {FLOORPLAN_ODB CHECK_ODB} {
  if {![info exists ::env($variable)]} {
    puts "FAIL utilization: $variable is not set"
    exit 1
  }
}

puts "rule: standard cells with taps, without fill and decaps, plus macros, over the core area"
foreach {stage variable} {floorplan FLOORPLAN_ODB checked CHECK_ODB} {
  if {[catch {utilization $::env($variable)} figures]} {
    puts "FAIL utilization: $figures"
    exit 1
  }
  lassign $figures percent cells macros core
  set name($stage) [file rootname [file tail $::env($variable)]]
  set result($stage) $percent
  puts [format "%-14s %6.2f%%  cells %9.1f um2  macros %7.1f um2  core %9.1f um2" $name($stage) $percent $cells $macros $core]
}

# The floorplan figure is the one held to the target, because placement, repair and the clock tree add cells later.
set summary [format "%.2f%% at floorplan, target %.1f%% within %.1f%%, %.2f%% in %s" \
  $result(floorplan) $target $tolerance $result(checked) $name(checked)]
if {abs($result(floorplan) - $target) > $tolerance} {
  puts "FAIL utilization: $summary"
  exit 1
}
puts "PASS utilization: $summary"
