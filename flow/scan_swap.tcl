# scan_replace stops on the asap7 flops, so every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and Vt by hand.
# The reset synchronizer flops, listed in SCAN_EXCLUDE, stay off the chains because test_mode bypasses them.
source [file join [file dirname [info script]] trace.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en drives nothing, so the scan flops have no enable"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge suffix]} {
    continue
  }
  set scan_master [$db findMaster SDF$edge$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "no scan twin SDF$edge$suffix for [$inst getName]"
  }

  set name [$inst getName]
  if {[excluded_from_scan $name]} {
    continue
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

utl::info FLW 903 "swapped $swapped flops for scan flops"
