# ============================================================================
# timing_report.tcl: setup and hold of a placed level by mode
# ============================================================================

source flow/common/setup.tcl
open_database $::env(TIMING_STAGE)

set level $::env(LEVEL)
set mode  $::env(MODE)
read_sdc constraints/$level.$mode.sdc
estimate_parasitics -placement

set report $build_dir/timing_$mode.rpt
set corner [lindex $corners 0]

set out [open $report w]
puts $out "$level, $::env(TIMING_STAGE).odb, mode $mode, corner $corner, placement parasitics"
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold  WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $out

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

utl::info FLW 50 [format "%s %s: setup WNS %.1f ps, TNS %.1f ps" $level $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
