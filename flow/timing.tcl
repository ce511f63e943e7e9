# Timing of the placed jacksmelt_cfu in one mode at SS, with ideal clocks

set stage place
source [file join $::env(LAYOUT_DIR) setup.tcl]

set mode $::env(LAYOUT_MODE)
read_stage place
read_sdc $::env(LAYOUT_MODE_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
estimate_parasitics -placement

set report [file join $stage_dir timing_$mode.rpt]
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set summary [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  failing endpoints %6d  hold WNS %8.1f ps" \
  $mode $setup $tns $failing $hold]
puts $summary

set handle [open $report w]
puts $handle $summary
close $handle
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
