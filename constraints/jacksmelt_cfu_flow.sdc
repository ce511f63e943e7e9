# Synthesis, placement, clock tree and routing: the functional mode with the memory test left free, so that the
# functional and the test paths into the macros are both timed at the core clock
create_clock -name clk -period 714 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# Scan idle. The scan flops keep their unconditional checks on SI, so the shift paths are still timed and get
# their hold repair.
set_case_analysis 0 [get_ports scan_en]

set scan_shift 0
source [file join [file dirname [info script]] jacksmelt_cfu_ports.sdc]
