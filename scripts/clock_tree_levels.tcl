# Wire and cell delay of every net of one clock tree, level by level, as a CSV table
# CLOCK_LEVELS_STAGE picks the parasitics: cts (the tree stage estimated from the placement on the extraction
# rules, as the tree builder sees it), global (the tree stage global-routed with the route stage's layers) or route (the
# extracted SPEF). CLOCK_LEVELS_OUT names the table; CLOCK_LEVELS_CORNER (SS) and CLOCK_LEVELS_CLOCK (clk)
# are optional. scripts/clock_tree_levels.py compares two tables.

set mode $::env(CLOCK_LEVELS_STAGE)
set stage [expr {$mode eq "route" ? "route" : "cts"}]
source [file join $::env(LAYOUT_DIR) setup.tcl]

set corner SS
if {[info exists ::env(CLOCK_LEVELS_CORNER)] && $::env(CLOCK_LEVELS_CORNER) ne ""} {
  set corner $::env(CLOCK_LEVELS_CORNER)
}
set clock_name clk
if {[info exists ::env(CLOCK_LEVELS_CLOCK)] && $::env(CLOCK_LEVELS_CLOCK) ne ""} {
  set clock_name $::env(CLOCK_LEVELS_CLOCK)
}

read_stage_corners $stage [list $corner]
read_sdc $::env(LAYOUT_SDC)

# Parasitics
switch $mode {
  cts {
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
    set_wire_rc -clock -layer $clock_wire_layer
    source $::env(LAYOUT_TREE_ESTIMATE)
    estimate_parasitics -placement
  }
  global {
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
    set_wire_rc -clock -layer $clock_wire_layer
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    global_route -guide_file [file join $::env(LAYOUT_BUILD) $stage clock_levels.guide] -allow_congestion
    estimate_parasitics -global_routing
  }
  route {
    read_spef [file join $stage_dir $top.spef]
  }
  default {
    error "CLOCK_LEVELS_STAGE must be cts, global or route, not $mode"
  }
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Arrival midway between the early and the late rising edge, so that the derates cancel
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc pin_of {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_tree_cell {master} {
  expr {![$master isBlock] && [regexp {^(BUF|INV|ICG|CKINV)} [$master getName]]}
}

# Walk the tree from the clock port, level by level
set block [ord::get_db_block]
set port [$block findBTerm $clock_name]
if {$port eq "NULL"} {
  error "no port $clock_name"
}
set rows {}
set level 0
set nets [list [list [$port getNet] NULL]]
while {[llength $nets] > 0} {
  set next {}
  foreach entry $nets {
    lassign $entry net driver
    if {$driver eq "NULL"} {
      set driver_name $clock_name
      set driver_cell port
      set source_arrival [get_property [get_ports $clock_name] arrival_max_rise]
      set driver_arrival $source_arrival
      set cell_delay 0.0
      set parent -
    } else {
      set driver_name [[$driver getInst] getName]
      set driver_cell [[[$driver getInst] getMaster] getName]
      set driver_arrival [arrival [pin_of $driver]]
      set input_arrival {}
      set parent -
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set input_arrival [arrival [pin_of $iterm]]
          set parent [[$iterm getNet] getName]
        }
      }
      set cell_delay [expr {$input_arrival eq "" ? 0.0 : $driver_arrival - $input_arrival}]
    }
    set wires {}
    set buffers 0
    set sinks 0
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [pin_of $iterm]
      lappend wires [expr {[arrival $pin] - $driver_arrival}]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
      if {[is_tree_cell $master]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $output]
          }
        }
      } else {
        incr sinks
      }
    }
    if {[llength $wires] == 0} {
      continue
    }
    set wire_min [tcl::mathfunc::min {*}$wires]
    set wire_max [tcl::mathfunc::max {*}$wires]
    set wire_mean [expr {[tcl::mathop::+ {*}$wires] / [llength $wires]}]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    lappend rows [list [$net getName] $level $parent $driver_name $driver_cell $buffers $sinks $driver_arrival $cell_delay \
      $wire_min $wire_mean $wire_max $slew $rule_name]
  }
  set nets $next
  incr level
}

set handle [open $::env(CLOCK_LEVELS_OUT) w]
puts $handle "net,level,parent,driver,cell,buffers,sinks,driver_arrival,cell_delay,wire_min,wire_mean,wire_max,slew,rule"
foreach row $rows {
  puts $handle [join [lmap value $row {
    if {[string is integer -strict $value]} {
      set value
    } elseif {[string is double -strict $value]} {
      format %.2f $value
    } else {
      string cat \" $value \"
    }
  }] ,]
}
close $handle
puts "$corner ($mode): [llength $rows] nets of $clock_name over $level levels in $::env(CLOCK_LEVELS_OUT)"
