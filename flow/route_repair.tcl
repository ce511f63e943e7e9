# Repair of jacksmelt_cfu on its extracted routes, sourced by flow/route.tcl after detailed routing

set block [ord::get_db_block]
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set routed_spef [file join $stage_dir routed.spef]

proc read_routed_parasitics {spef} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
}

proc report_routed {label} {
  foreach corner $::repair_corners {
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [lsort -stride 2 $pins]]
}

proc is_logic_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# Extracted routes
extract_parasitics -ext_model_file $rules
write_spef $routed_spef
read_routed_parasitics $routed_spef
report_routed "detailed route"

set setup_short [expr {[worst_slack -max -corner SS] < $post_route_setup_margin}]
set hold_short [expr {[worst_slack -min -corner FF] < $post_route_hold_margin
  || [worst_slack -min -corner SS] < $post_route_hold_margin}]
if {!$setup_short && !$hold_short} {
  puts "post-route repair: every end meets the margins, layout kept"
  return
}

set start_state {}
foreach inst [$block getInsts] {
  if {[is_logic_cell [$inst getMaster]]} {
    dict set start_state [$inst getName] [cell_state $inst]
  }
}

# Repair on the extracted wires
# Only the nets that the repair changes are estimated again, from their global routes.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
read_spef $routed_spef

# Setup by sizing and threshold first, buffers where those fall short, and no cell moved
repair_timing -setup -setup_margin $post_route_setup_margin -sequence sizeup,vt_swap -skip_last_gasp
repair_timing -setup -setup_margin $post_route_setup_margin -sequence sizeup,vt_swap,buffer -skip_last_gasp
set other_buffers [get_lib_cells -quiet $hold_buffer_others]
set_dont_use $other_buffers
repair_timing -hold -hold_margin $post_route_hold_margin -max_buffer_percent $post_route_buffer_percent
unset_dont_use $other_buffers

# Slew and capacitance, with the same fifth in hand as before detailed routing and scan_en free as there. Without it
# a net that this repair changed read 327 ps at a flop's data pin once routed again, over the 320 ps limit (power-1).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
report_routed "post-route repair"

# Legalization
# Cells that kept their master go back to their routed places and are held while new and resized
# cells find rows.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_logic_cell [$inst getMaster]] || ![dict exists $start_state $name]} {
    continue
  }
  lassign [dict get $start_state $name] master location orient
  if {[[$inst getMaster] getName] eq $master
      && ([$inst getLocation] ne $location || [$inst getOrient] ne $orient)} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr restored
  }
}

set changed {}
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master]} {
    continue
  }
  set name [$inst getName]
  set same_master [expr {[dict exists $start_state $name]
    && [lindex [dict get $start_state $name] 0] eq [$master getName]}]
  if {!$same_master || [dict get $start_state $name] ne [cell_state $inst]} {
    lappend changed $inst
  }
  if {$same_master && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
check_port_buffers 1

# Nets of changed and removed cells lose their wires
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
puts "post-route repair: [llength $changed] changed or added cells ($restored put back), [dict size $reroute] nets to route again"

if {[catch {global_route -end_incremental -congestion_report_file $congestion_file} message]} {
  error "global route after the post-route repair left overflow ($message); markers in $congestion_file"
}
filler_placement $fill_cells
global_connect
check_placement
set post_route_repaired 1
