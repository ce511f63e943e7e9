# Synthesis of jacksmelt_cfu at the slow corner, run by tools.mk as 'gatesyn tools/synth.tcl'
set out $::env(SYNTH_OUT)
set top jacksmelt_cfu

# Libraries: standard cells first (their units, ps and fF, hold for the run), macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Flops are LVT and must have a scan twin (DFFHQN to SDFH), so the Q-output flop goes. Scan flops and clock
# gates come from the RTL or from the scan swap, never from mapping. Fractional drives (xp) and the x1p5 gates are
# barred as in the kit's own flow.
set_dont_use [concat $::env(SYNTH_DONT_USE)]

# Registers keep their RTL names and polarity, so that equivalence pairs them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay as the RTL places them, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

set_thread_count $::env(SYNTH_THREADS)
synthesize -stages $out/stages -goal area

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist $out/$top.v
