# Kit-update ECO on the frozen routed jacksmelt_cfu

set stage eco
source [file join $::env(LAYOUT_DIR) setup.tcl]

read_db $::env(ECO_START)
read_corner_views $repair_corners
read_sdc $::env(LAYOUT_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set banned_pattern {xp(25|33|5|67)(?![0-9])}

proc is_fill {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]}]
}

proc is_standard_cell {master} {
  return [expr {![$master isBlock] && ![is_fill $master]}]
}

# Extraction and timing
proc read_parasitics {spef} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
}

proc extract_and_read {name} {
  set spef [file join $::stage_dir $name.spef]
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  read_parasitics $spef
}

proc group_slack {delay corner args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner {*}$args -group_path_count 1] {
    set worst [get_property $path slack]
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

proc report_slack {label} {
  set leader [get_cells u_pipe.u_verdict.g_group*.leader_copy*]
  set collect [get_cells u_engine.g_collect*.collect*]
  foreach corner $::repair_corners {
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps; leader fan-out setup %s ps, crossbar setup %s ps" \
      $label $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [group_slack max $corner -from $leader] [group_slack max $corner -to $collect]]
  }
}

# Frozen layout with the parasitics of its own stage, extracted on the installed kit
set frozen_spef [file rootname $::env(ECO_START)].spef
if {[file exists $frozen_spef]} {
  read_parasitics $frozen_spef
  report_slack "frozen"
}

# Start: the frozen layout at the new capacitance
extract_and_read start
report_slack "start"
report_checks -path_delay max -corner SS -group_path_count 5 -format end
report_checks -path_delay max -corner SS -fields {cap slew fanout} -digits 1

# Cells, places and connections of the start
proc instance_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [lsort -stride 2 $pins]]
}

set start_state {}
foreach inst [$block getInsts] {
  if {[is_standard_cell [$inst getMaster]]} {
    dict set start_state [$inst getName] [instance_state $inst]
  }
}

# Banned instances
# Each goes to the smallest legal cell of the same function in its own threshold voltage.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[is_fill $master] || ![regexp $banned_pattern $name]} {
    continue
  }
  regexp {_ASAP7_75t_\w+$} $name flavor
  set banned_cell [lindex [get_lib_cells */$name] 0]
  set best ""
  foreach candidate [get_lib_cells *$flavor] {
    set candidate_name [get_property $candidate name]
    if {[regexp $banned_pattern $candidate_name] || [get_property $candidate dont_use]
        || ![sta::equiv_cells $banned_cell $candidate]} {
      continue
    }
    set area [get_property $candidate area]
    if {$best eq "" || $area < $best_area} {
      set best $candidate_name
      set best_area $area
    }
  }
  if {$best eq ""} {
    error "banned instance [$inst getName] ($name): no legal cell of the same function in its Vt"
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  incr swapped
}
puts "banned instances: $swapped swapped"

# Repair
remove_fillers
global_route -start_incremental

# The repair times on the extracted wires, and estimates only the nets that it changes, from
# their global routes. The global routes are therefore made the source of estimates first.
estimate_parasitics -global_routing
read_spef [file join $stage_dir start.spef]

# Setup: sizing and Vt first, buffers only where those fall short. No cell is moved to shorten
# its wires, since every move counts as a change.
# Slew and capacitance: the constraints hold scan_en at 0, and the timer gives a constant net no
# slew, so the scan enable tree is repaired with that case analysis lifted. The raised capacitance
# took 35 of its pins over the 320 ps limit (eco-1), which sign-off checks in the shift mode too.
# Hold is repaired only where it fails, since the frozen layout keeps its own hold margin. A
# first trial that padded every end to 6 ps added 702 buffers, most of them at the east end,
# where they raised the worst VSS drop by 0.1 point of the supply (eco-1).
set eco_hold_margin -0.1
set eco_buffer_percent 5
proc repair_all {round} {
  repair_timing -setup -sequence sizeup,vt_swap -skip_last_gasp
  report_slack "sized ($round)"
  repair_timing -setup -sequence sizeup,vt_swap,buffer -skip_last_gasp
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent $::eco_buffer_percent
  report_slack "repaired ($round)"
}

# Legalization
# Sizing makes room for a wider cell by shifting its neighbours, so a cell that was moved but
# kept its master goes back to its frozen place first (route-7's first ECO moved hold40423 by
# one site). Every cell of the frozen master is then held while new and resized cells find
# their rows, and released after.
proc legalize {} {
  set restored 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![is_standard_cell [$inst getMaster]] || ![dict exists $::start_state $name]} {
      continue
    }
    lassign [dict get $::start_state $name] master location orient
    if {[[$inst getMaster] getName] eq $master
        && ([$inst getLocation] ne $location || [$inst getOrient] ne $orient)} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr restored
    }
  }
  puts "moved cells put back: $restored"
  set held {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $::start_state $name] && [lindex [dict get $::start_state $name] 0] eq [$master getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return [llength $held]
}

# A resized cell keeps its frozen place, which sign-off's frozen placement check holds. A cell
# sized up with no free sites beside it lands in the nearest room (release 1.2's first ECO put
# rebuffer16033, INVx4 to INVx6, three rows down), and legalization moves one that overlaps a
# neighbour. Such a cell takes its frozen master and place back and is left alone by the next
# round of repair, which then takes another way.
proc revert_moved_resized {} {
  set reverted {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![is_standard_cell [$inst getMaster]] || ![dict exists $::start_state $name]} {
      continue
    }
    lassign [dict get $::start_state $name] master location orient
    if {[[$inst getMaster] getName] ne $master
        && ([$inst getLocation] ne $location || [$inst getOrient] ne $orient)} {
      lappend reverted "$name ([[$inst getMaster] getName] back to $master)"
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setDoNotTouch 1
      lappend ::kept_frozen $inst
    }
  }
  return $reverted
}

set kept_frozen {}
set eco_rounds 3
for {set round 1} {$round <= $eco_rounds} {incr round} {
  repair_all $round
  set held_count [legalize]
  set reverted [revert_moved_resized]
  puts "round $round: [llength $reverted] resized cells moved and put back as they were[expr {[llength $reverted] ? ": [join $reverted {; }]" : ""}]"
  if {![llength $reverted]} {
    break
  }
}
if {[llength $reverted]} {
  set held_count [legalize]
  report_slack "after the last round"
}
foreach inst $kept_frozen {
  $inst setDoNotTouch 0
}

# Every cell of the start stands where it stood, whatever its master now
set moved {}
set changed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_state $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $start_state $name] frozen_master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  if {[dict get $start_state $name] ne [instance_state $inst]} {
    lappend changed $inst
  }
}
if {[llength $moved]} {
  error "[llength $moved] cells of the frozen layout moved: [lrange $moved 0 4]"
}
check_placement
check_port_buffers 1

# Nets of every changed or removed cell lose their wires and are routed again.
set reroute {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach name [dict keys $start_state] {
  if {[$block findInst $name] eq "NULL"} {
    foreach {pin net_name} [lindex [dict get $start_state $name] 3] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set reroute $net_name $net
      }
    }
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "legalized: [llength $changed] changed or added cells, $held_count held, 0 moved, [dict size $reroute] nets to route again"

set congestion_file [file join $stage_dir congestion_markers.rpt]
if {[catch {global_route -end_incremental -congestion_report_file $congestion_file} message]} {
  error "incremental global route left overflow ($message); markers in $congestion_file"
}

# Filler cells, then detailed route
filler_placement $fill_cells
global_connect
check_placement

set drc_report [file normalize [file join $stage_dir drc.rpt]]
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}
puts "router violations: $violations"
puts "antenna violations: [check_antennas -report_file [file join $stage_dir antenna.rpt]]"

# Result at the new capacitance
extract_and_read $top
report_slack "ECO"
report_checks -path_delay max -corner SS -group_path_count 5 -format end
report_checks -path_delay min -corner FF -group_path_count 5 -format end

write_db [file join $stage_dir $top.odb]
write_def [file join $stage_dir $top.def]
write_verilog [file join $stage_dir $top.v]
write_verilog -remove_cells [concat $fill_cells $tap_master] [file join $stage_dir ${top}_logic.v]
file copy -force [file join [file dirname $::env(ECO_START)] scan_chains.txt] [file join $stage_dir scan_chains.txt]
