proc stage_report {stage} {
  set path $::env(REPORTS_DIR)/${stage}_summary.rpt
  set report [open $path w]
  puts $report [format "setup wns slow   %9.1f ps" [sta::worst_slack -max -scene slow]]
  puts $report [format "setup tns slow   %9.1f ps" [sta::total_negative_slack -max -scene slow]]
  puts $report [format "hold wns fast    %9.1f ps" [sta::worst_slack -min -scene fast]]
  puts $report [format "hold tns fast    %9.1f ps" [sta::total_negative_slack -min -scene fast]]
  puts $report [format "hold wns slow    %9.1f ps" [sta::worst_slack -min -scene slow]]
  puts $report [format "cell area        %9.1f um2" [expr {[rsz::design_area] * 1e12}]]
  puts $report [format "instances        %9d" [llength [[ord::get_db_block] getInsts]]]
  close $report
  report_clock_skew -setup -scenes slow >> $path
  report_clock_skew -hold -scenes fast >> $path
  utl::info FLW 930 "[string trim [exec cat $path]]"
}
