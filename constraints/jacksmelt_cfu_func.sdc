# Functional mode
create_clock -name clk -period 714 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# Memory test idle: the select register holds 0, so every macro sees its functional port. The register's cell has
# only an inverted output, which reads 1.
set_case_analysis 1 [get_pins {u_mbist.test_select$*/QN}]

# No shift in this mode: scan_en is held low by the tester, so every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

set scan_shift 0
source [file join [file dirname [info script]] jacksmelt_cfu_ports.sdc]
