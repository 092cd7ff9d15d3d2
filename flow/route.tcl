source [file join [file dirname [info script]] report.tcl]

stage_report 5_1_grt
