# Timing of jacksmelt_cfu in one mode after a layout stage: at SS with ideal clocks after placement, and with
# propagated clocks at SS and FF after the tree and routing

set stage $::env(LAYOUT_STAGE)
source [file join $::env(LAYOUT_DIR) setup.tcl]

set mode $::env(LAYOUT_MODE)
set corners [expr {$stage eq "place" ? "SS" : $repair_corners}]
read_stage_corners $stage $corners
read_sdc $::env(LAYOUT_MODE_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
if {$stage eq "route"} {
  read_spef [file join $stage_dir $top.spef]
} else {
  estimate_parasitics -placement
}

# Behind the tree the constraints are read again, so that port delays count from the
# registers' mean clock arrival on these wires.
if {$stage ne "place"} {
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_MODE_SDC)
  set_propagated_clock [all_clocks]
}

set report [file join $stage_dir timing_$mode.rpt]
set setup [worst_slack -max -corner SS]
set tns [total_negative_slack -max -corner SS]
set failing [llength [find_timing_paths -path_delay max -corner SS -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1]]
set summary [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  failing endpoints %6d  hold WNS" \
  $mode $setup $tns $failing]
foreach corner $corners {
  set hold [worst_slack -min -corner $corner]
  if {[llength $corners] == 1} {
    append summary [format " %8.1f ps" $hold]
  } else {
    append summary [format " %s %6.1f ps" $corner $hold]
  }
}
puts $summary

set handle [open $report w]
puts $handle $summary
close $handle
report_checks -path_delay max -corner SS -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner SS -group_path_count 3 -fields {slew cap fanout} >> $report
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 3 >> $report
}
