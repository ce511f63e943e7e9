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

# Electrical repair and setup repair with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup

# Port buffers
# They go in after this stage's repair, which then works on the netlist it had without them.
# Clock inputs are marked as clock nets first, since the tree's root buffer stands on them.
# buffer_ports leaves out inputs under case analysis (scan_en), so any input still without a
# buffer of its own gets one by hand. The nets between ports and their buffers are then held
# as they are: without that, setup repair replaced the buffer on req_pc_hash[7] with an
# inverter of its own.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      [$bterm getNet] setSigType CLOCK
    }
  }
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach port [ports_without_buffer 0] {
  lassign $port name direction
  if {$direction eq "input"} {
    insert_buffer -net [[[[ord::get_db_block] findBTerm $name] getNet] getName] -buffer_cell $port_buffer_cell \
      -buffer_name port_buffer -net_name port_net
    puts "port buffer by hand: $name"
  }
}
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [llength [$net getITerms]] > 0} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "$held port nets held"

# Legalization
detailed_placement
optimize_mirroring
check_placement
check_port_buffers 0

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_stage
write_verilog [file join $stage_dir $top.v]
