# Hold slack of every endpoint of the routed layout at one corner, on three views of its wires
# Run by the router (make hold-correlation) with HOLD_CORNER and HOLD_TABLE, the CSV to write, in the environment.
# The same netlist is timed on the placement estimate (as at the tree stage), the global-route estimate (as at
# routing) and the extracted SPEF, so the differences are those of the wire models alone.

set stage route
source [file join $::env(LAYOUT_DIR) setup.tcl]

set corner $::env(HOLD_CORNER)
read_stage_corners route [list $corner]
read_sdc $::env(LAYOUT_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Endpoints
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e6] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
puts "[llength $endpoints] endpoints with a hold check"

proc hold_slacks {endpoints} {
  set slacks {}
  foreach name $endpoints {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports $name]
    }
    lappend slacks [get_property $object slack_min]
  }
  return $slacks
}

estimate_parasitics -placement
set placement [hold_slacks $endpoints]

global_route
estimate_parasitics -global_routing
set global [hold_slacks $endpoints]

read_spef [file join $::env(LAYOUT_BUILD) route $top.spef]
set extracted [hold_slacks $endpoints]

set handle [open $::env(HOLD_TABLE) w]
puts $handle "endpoint,placement,global_route,extracted"
foreach name $endpoints a $placement b $global c $extracted {
  puts $handle "$name,$a,$b,$c"
}
close $handle
puts "wrote $::env(HOLD_TABLE)"
