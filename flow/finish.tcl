# Netlists and parasitics of the routed jacksmelt_cfu

set stage route
source [file join $::env(LAYOUT_DIR) setup.tcl]

read_stage route

# Netlists: every instance, and the logic alone for equivalence and simulation
write_verilog [file join $stage_dir $top.v]
write_verilog -remove_cells [concat $fill_cells $tap_master] [file join $stage_dir ${top}_logic.v]

# The routed netlist keeps the chain order of the tree stage.
file copy -force [file join $::env(LAYOUT_BUILD) cts scan_chains.txt] [file join $stage_dir scan_chains.txt]

# Extraction
# The kit has one set of extraction rules, so one SPEF serves SS, TT and FF.
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef [file join $stage_dir $top.spef]
