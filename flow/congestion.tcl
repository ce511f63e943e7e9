# Global routing of the placed jacksmelt_cfu, for its overflow; the routes are not kept

set stage place
source [file join $::env(LAYOUT_DIR) setup.tcl]

read_stage place
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -allow_congestion -congestion_report_file [file join $stage_dir congestion_markers.rpt] -verbose
