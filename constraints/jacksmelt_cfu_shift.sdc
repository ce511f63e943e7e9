# Scan shift mode
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# Shifting: every scan flop takes its scan input, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

set scan_shift 1
source [file join [file dirname [info script]] jacksmelt_cfu_ports.sdc]
