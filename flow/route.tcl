# Routing of jacksmelt_cfu: global route, repair on its wires, filler cells, detailed route

set stage route
source [file join $::env(LAYOUT_DIR) setup.tcl]

read_stage_corners cts $repair_corners
read_sdc $::env(LAYOUT_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]

# Estimates on the extraction rules, as the tree was built
# On the layer values the global routes read the clock 13 to 56 ps later than extracted, branch by
# branch, so hold repair here missed ends that extraction then read below 0 ps at FF.
source $::env(LAYOUT_TREE_ESTIMATE)

# Global route
# Detailed routing starts only from a global route without overflow.
set congestion_file [file join $stage_dir congestion_markers.rpt]
if {[catch {global_route -guide_file [file join $stage_dir $top.guide] -congestion_report_file $congestion_file \
      -verbose} message]} {
  error "global route left overflow ($message); markers in $congestion_file, detailed routing not started"
}

# Constraints again on the routed clock wires, then repair
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
  puts [format "global route, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Slew is repaired with a fifth in hand. On route-7's first build, extraction read a 100 um net at
# 341 ps that the global routes had kept inside the 320 ps limit.
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin
set other_buffers [get_lib_cells -quiet $hold_buffer_others]
set_dont_use $other_buffers
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
unset_dont_use $other_buffers

# Slew of the scan enable's tree
# The flow's constraints hold scan_en at 0, so its tree has no slew to repair, and setup repair sizes
# its buffers down for area (a BUFx2 drove 48 fF on route-7's first build). Sign-off judges those
# slews in every mode, so they are repaired here with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]

# Legalize what the repair moved, and route the nets it touched
global_route -start_incremental
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $congestion_file} message]} {
  error "global route after repair left overflow ($message); markers in $congestion_file"
}
check_placement
check_port_buffers 1
estimate_parasitics -global_routing
foreach corner $repair_corners {
  puts [format "repaired, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Antennas
# The kit's LEF states no antenna rules, so the check is expected to find nothing; the router
# cures what it would find at the end of detailed routing.
set antenna_violations [check_antennas -report_file [file join $stage_dir antenna.rpt]]
puts "antenna violations on the global routes: $antenna_violations"

# Filler cells
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
# The router's report can't be written through the build link, so it gets the real path.
proc route_in_detail {} {
  set drc_report [file normalize [file join $::stage_dir drc.rpt]]
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer [lindex $::signal_layers 0] \
    -top_routing_layer [lindex $::signal_layers 1] -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $handle
  }
  puts "router violations: $violations"
}

route_in_detail

# Repair on the extracted routes, and the changed nets routed again
set post_route_repaired 0
source [file join $::env(LAYOUT_DIR) route_repair.tcl]
if {$post_route_repaired} {
  route_in_detail
}
set antenna_violations [check_antennas -report_file [file join $stage_dir antenna.rpt]]
puts "antenna violations on the detailed routes: $antenna_violations"

write_stage
