# Scan shift mode
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# scan_en is left free in this mode alone, so that its change between shift and capture is timed at the shift clock
# to every scan flop's SE and every clock gate's SE, within its port budget. The kit gives the scan flops' D and SI
# and the gates' enables a setup and hold check that no value of SE turns off, so those paths are timed either way.
set scan_shift 1
source [file join [file dirname [info script]] jacksmelt_cfu_ports.sdc]
