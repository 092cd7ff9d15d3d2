# In shift mode, with scan_en at 1, the timer loses the rising clock through every clock gate whose CLK to GCLK arc
# carries the condition (ENA) + (!ENA * SE), and 8,742 registers went unclocked in run clean2. The sessions read
# copies of the SEQ libraries without that condition, as sign-off's timing does.
proc unconditioned {library} {
  set copy $::env(HANDOFF_LIBERTY)/[file tail $library]
  if {[file exists $copy]} {
    return $copy
  }
  set file [open $library]
  set text [read $file]
  close $file
  set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    error "$library has no conditioned clock-gate arc"
  }
  file mkdir $::env(HANDOFF_LIBERTY)
  set partial $copy.[pid]
  set file [open $partial w]
  puts -nonewline $file $text
  close $file
  file rename -force $partial $copy
  return $copy
}

# corner libraries
set corners $::env(HANDOFF_CORNERS)
set corner_libraries {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach library [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    if {[string match *_SEQ_* [file tail $library]]} {
      set library [unconditioned $library]
    }
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $library
    } else {
      read_liberty $library
    }
  }
}

# hand-off netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).v
link_design $::env(DESIGN_NAME)

# sign-off parasitics of each corner
foreach corner $corners {
  set parasitics $::env(HANDOFF_PARASITICS)/$corner.spef
  if {[llength $corners] > 1} {
    read_spef -corner $corner $parasitics
  } else {
    read_spef $parasitics
  }
}
