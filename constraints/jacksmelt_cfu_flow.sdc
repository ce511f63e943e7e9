# Synthesis, placement, clock tree and routing: the functional mode with the memory test left free, so that the
# functional and the test paths into the macros are both timed at the core clock
create_clock -name clk -period 714 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# Scan idle. The scan flops keep their unconditional checks on SI, so the shift paths are still timed and get
# their hold repair.
set_case_analysis 0 [get_ports scan_en]

set scan_shift 0
source [file join [file dirname [info script]] jacksmelt_cfu_ports.sdc]

# Reset removal
# The shift mode times rst_n from 0 ps at the registers' mean clock arrival, so the reset synchronizer's removal
# checks are live there. The flow times them as well, so that its hold repair covers them.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
