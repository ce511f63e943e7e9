# Insertion delay and skew of each clock of the routed jacksmelt_cfu at one corner
#
# Run by the router's Tcl shell in a session of its own for each corner, with the layout environment of
# flow/flow.mk and these variables: CLOCK_REPORT_CORNER (SS, TT or FF), CLOCK_REPORT_REPORT (output file) and,
# optionally, CLOCK_REPORT_LIMIT (skew limit in ps for every clock; by default the project's share of each
# clock's period) and CLOCK_REPORT_STAGE (route, the default, with its extracted parasitics, or cts with wires
# estimated from the placement). It exits with 1 when a clock's skew exceeds its limit, or when a clock reaches
# no sink.
#
# A sink's latency is the arrival of the rising clock edge at its clock pin, midway between the early and the late
# arrival, so that the derates of the constraints cancel; its slew is the late rising one. Skew is the spread of the latencies of the registers and
# macro clock pins of a clock. Clock-gate pins are listed apart and do not count towards the skew.

set stage route
if {[info exists ::env(CLOCK_REPORT_STAGE)] && $::env(CLOCK_REPORT_STAGE) ne ""} {
  set stage $::env(CLOCK_REPORT_STAGE)
}
source [file join $::env(LAYOUT_DIR) setup.tcl]

set corner $::env(CLOCK_REPORT_CORNER)
read_stage_corners $stage [list $corner]
read_sdc $::env(LAYOUT_SDC)
if {$stage eq "route"} {
  read_spef [file join $stage_dir $top.spef]
} else {
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  set_wire_rc -clock -layer $clock_wire_layer
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc add_sink {clock kind pin} {
  dict with ::sinks $clock {
    lappend $kind [list [latency $pin] [get_property $pin slew_max_rise]]
  }
}

# Sinks by clock and kind: register clock pins, clock-gate clock pins and macro clock pins
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set sinks $name [dict create flop {} gate {} macro {}]
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![dict exists $macros $master] && ![string match ICG* $master]} {
      add_sink $name flop $pin
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set kind gate
  } elseif {[$master isBlock]} {
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set kind macro
  } else {
    continue
  }
  foreach pin $pins {
    if {![get_property $pin is_clock]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      add_sink [get_name $clock] $kind $pin
    }
  }
}

# Report
set lines [list "Clock tree at $corner ($stage): latency and slew in ps at the sinks" ""]
lappend lines [format "%-6s %-12s %6s %8s %8s %8s %10s" clock sinks count min max mean "max slew"]
set failed 0
foreach clock [dict keys $sinks] {
  set all {}
  foreach kind {flop gate macro} label {registers {clock gates} {macro pins}} {
    set entries [dict get $sinks $clock $kind]
    if {[llength $entries] == 0} {
      lappend lines [format "%-6s %-12s %6d %8s %8s %8s %10s" $clock $label 0 - - - -]
      continue
    }
    set times [lmap entry $entries {lindex $entry 0}]
    set slew [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-6s %-12s %6d %8.1f %8.1f %8.1f %10.1f" $clock $label [llength $times] $low $high $mean $slew]
    if {$kind ne "gate"} {
      lappend all {*}$times
    }
  }
  set period [get_property [get_clocks $clock] period]
  if {[info exists ::env(CLOCK_REPORT_LIMIT)] && $::env(CLOCK_REPORT_LIMIT) ne ""} {
    set limit $::env(CLOCK_REPORT_LIMIT)
  } else {
    set limit [expr {$skew_limit_share * $period}]
  }
  if {[llength $all] == 0} {
    lappend lines "$clock: FAIL, no register or macro sink"
    set failed 1
    continue
  }
  set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  set verdict [expr {$skew <= $limit ? "pass" : "FAIL"}]
  if {$skew > $limit} {
    set failed 1
  }
  lappend lines [format "%-6s skew %.1f ps over %d sinks, limit %.1f ps: %s" $clock $skew [llength $all] $limit $verdict]
  lappend lines ""
}

set handle [open $::env(CLOCK_REPORT_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit $failed
