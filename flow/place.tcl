# Placement of jacksmelt_cfu with the scan chains

set stage place
source [file join $::env(LAYOUT_DIR) setup.tcl]

read_stage pdn
read_sdc $::env(LAYOUT_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Global placement
# The target density is the design's own utilization plus a little, so cells spread evenly
# over the core and a later resize can legalize in place.
set block [ord::get_db_block]
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {min(0.95, $cell_area / $free_area + $density_margin)}]
puts [format "cell area %.0f um2 over %.0f um2 beside the macros, target density %.2f" \
  $cell_area $free_area $density]
global_placement -timing_driven -density $density

# Scan chains by location
set scan_chain_file [file join $stage_dir scan_chains.txt]
source [file join $::env(LAYOUT_DIR) scan_stitch.tcl]

# Electrical repair, setup repair with ideal clocks, and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_stage
write_verilog [file join $stage_dir $top.v]
