# Clock trees of jacksmelt_cfu, then timing repair at SS and FF with propagated clocks

set stage cts
source [file join $::env(LAYOUT_DIR) setup.tcl]

read_stage_corners place $repair_corners
read_sdc $::env(LAYOUT_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Macro clock buffers
# The tree builder would give the macros a tree of their own, clocked well before the flops
# around them. Every macro clock pin also lies at the far end of its macro's pin channel, where
# no cell can stand. So each macro clock pin gets a buffer of its own at the channel's mouth, on
# the clock's root net, and the tree builder takes the buffer for a sink of the register tree,
# with the buffer's own delay and the channel's wire behind it.
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set root [$iterm getNet]
  if {$root eq "NULL"} {
    error "macro [$inst getName] has no clock net"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$inst getBBox] yMin] - [dbu [expr {$macro_halo_y + $row_height}]]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement
puts "$index macro clock pins on buffers of their own"

# Tree on the extraction rules
# The layer values leave out the layers and spacing that the router gives each clock net, and read
# the macro pin nets 17 ps slower than extracted. The rules are dropped again after the tree, so
# repair keeps its own estimate.
source $::env(LAYOUT_TREE_ESTIMATE)
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -apply_ndr $clock_ndr_levels
report_cts -out_file [file join $stage_dir cts.rpt]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer

# Scan chains in the order of the tree's leaves
set scan_chains_placed [file join $::env(LAYOUT_BUILD) place scan_chains.txt]
set scan_chains_ordered [file join $stage_dir scan_chains.txt]
source [file join $::env(LAYOUT_DIR) scan_restitch.tcl]

# Constraints again with the tree built
# Port delays now count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# Repair
# Every input port needs hold buffers, since its least delay is 0 ps from the registers' mean
# clock arrival, and so does each scan input whose chain neighbour hangs on another branch of
# the tree. Hold buffers can land on paths that share a driver with late ones, so setup is
# repaired once more after them.
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold repair takes only the buffers with the most delay per area at FF.
set other_buffers [get_lib_cells -quiet $hold_buffer_others]
set_dont_use $other_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
unset_dont_use $other_buffers
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement
check_port_buffers 1

estimate_parasitics -placement
foreach corner $repair_corners {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_clock_skew -digits 1
report_design_area

write_stage
write_verilog [file join $stage_dir $top.v]
