# Uncertainty, port budgets, derates and clock crossings shared by every mode (ps, fF)
# A mode file creates the clocks, sets its case analysis and scan_shift, then sources this file.

# Clock margins
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Outside world: every port is driven by a BUFx4 and loaded with 5 fF
set_load 5 [get_ports *]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they carry twice the derate of the standard cells
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port delays count from the registers' mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# The last scan chain holds the hclk flops, every other chain clk flops
set chains [llength [get_ports scan_in*]]
set fabric_chain [expr {$chains - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set fabric_scan_in [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]

if {$scan_shift} {
  # Scan shift: every port gets a fifth of its clock's 10 ns period. The tester holds rst_n on the shift clock too.
  set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {rst_n req_* fill_* miss_ready scan_en}]
  set_input_delay {*}$core -max 2000 [get_ports -filter "direction == input" {rst_n req_* fill_* miss_ready scan_en}]
  set_output_delay {*}$core -min 0 [get_ports {req_ready sres_* vres_* squash_* miss_valid miss_id* miss_addr*}]
  set_output_delay {*}$core -max 2000 [get_ports {req_ready sres_* vres_* squash_* miss_valid miss_id* miss_addr*}]
  set_input_delay {*}$core -min 0 $core_scan_in
  set_input_delay {*}$core -max 2000 $core_scan_in
  set_output_delay {*}$core -min 0 $core_scan_out
  set_output_delay {*}$core -max 2000 $core_scan_out

  set_input_delay {*}$fabric -min 0 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
  set_input_delay {*}$fabric -max 2000 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
  set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hresp hrdata*}]
  set_output_delay {*}$fabric -max 2000 [get_ports {hreadyout hresp hrdata*}]
  set_input_delay {*}$fabric -min 0 $fabric_scan_in
  set_input_delay {*}$fabric -max 2000 $fabric_scan_in
  set_output_delay {*}$fabric -min 0 $fabric_scan_out
  set_output_delay {*}$fabric -max 2000 $fabric_scan_out
} else {
  # Issue stage: requests in, req_ready back like the squash
  set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" req_*]
  set_input_delay {*}$core -max 285 [get_ports -filter "direction == input" req_*]
  set_output_delay {*}$core -min 0 [get_ports {req_ready squash_*}]
  set_output_delay {*}$core -max 360 [get_ports {req_ready squash_*}]

  # Results to the compute unit
  set_output_delay {*}$core -min 0 [get_ports {sres_* vres_*}]
  set_output_delay {*}$core -max 320 [get_ports {sres_* vres_*}]

  # Memory fabric
  set_output_delay {*}$core -min 0 [get_ports {miss_valid miss_id* miss_addr*}]
  set_output_delay {*}$core -max 360 [get_ports {miss_valid miss_id* miss_addr*}]
  set_input_delay {*}$core -min 0 [get_ports {fill_* miss_ready}]
  set_input_delay {*}$core -max 360 [get_ports {fill_* miss_ready}]

  # Core scan ports, a fifth of the core period
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_input_delay {*}$core -max 143 [get_ports scan_en]
  set_input_delay {*}$core -min 0 $core_scan_in
  set_input_delay {*}$core -max 143 $core_scan_in
  set_output_delay {*}$core -min 0 $core_scan_out
  set_output_delay {*}$core -max 143 $core_scan_out

  # AHB-Lite register port, hresetn included since AHB releases it on hclk
  set_input_delay {*}$fabric -min 0 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
  set_input_delay {*}$fabric -max 1100 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
  set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hresp hrdata*}]
  set_output_delay {*}$fabric -max 1100 [get_ports {hreadyout hresp hrdata*}]

  # Fabric scan chain, a fifth of the fabric period
  set_input_delay {*}$fabric -min 0 $fabric_scan_in
  set_input_delay {*}$fabric -max 500 $fabric_scan_in
  set_output_delay {*}$fabric -min 0 $fabric_scan_out
  set_output_delay {*}$fabric -max 500 $fabric_scan_out

  # Core reset: rst_n is asserted asynchronously, so it is bounded to one core clock. It reaches the reset
  # synchronizer's clear pins and, through the gates after their flops, req_ready and miss_valid.
  set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
  # No hold or removal check on an asynchronous input
  set_false_path -hold -from [get_ports rst_n]
}

# Run request, hclk to clk: a level held until done is read, taken in by the sequencer's two-flop synchronizer.
# The clocks are asynchronous, so the path is bounded to one core clock.
set_max_delay 714 -ignore_clock_latency -from [get_cells {u_regs.run$*}] -to [get_cells {u_mbist.u_run_sync.stage1$*}]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_cells {u_regs.run$*}] -to [get_cells {u_mbist.u_run_sync.stage1$*}]

# Done, clk to hclk: a level, taken in by the register port's two-flop synchronizer. Bounded as above.
set_max_delay 714 -ignore_clock_latency -from [get_cells {u_mbist.done$*}] -to [get_cells {u_regs.u_done_sync.stage1$*}]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_cells {u_mbist.done$*}] -to [get_cells {u_regs.u_done_sync.stage1$*}]

# Fail map, clk to hclk: held still while done is high, and sampled by the register port on the rising edge of the
# synchronized done, two hclk cycles later at least. Bounded to one core clock, so every bit has long settled by then.
set_max_delay 714 -ignore_clock_latency -from [get_cells {u_mbist.fail_map*}] -to [get_cells {u_regs.fail_sample*}]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_cells {u_mbist.fail_map*}] -to [get_cells {u_regs.fail_sample*}]
