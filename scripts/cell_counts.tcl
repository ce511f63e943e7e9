#!/usr/bin/env tclsh
# Cells of a flat gate netlist per unit, with flops, clock gates, macros and the share of each threshold voltage
#
# usage: tclsh scripts/cell_counts.tcl NETLIST.v
#
# Registers, macros and clock gates keep their unit in their names (u_pipe.p_valid, u_data.g_bank[3]...). The
# logic between registers is counted with the unit whose registers, macros or clock gates it feeds; logic that feeds
# several units goes to the first one found, and logic that feeds only output ports to the top.

if {[llength $argv] != 1} {
  puts stderr "usage: cell_counts.tcl NETLIST.v"
  exit 2
}
set netlist [lindex $argv 0]
set file [open $netlist]

# Instances, one pin a line as synthesis and the router write them
set outputs {Y QN Q GCLK H L CON SN rd_out}
set cell_of [dict create]
set inputs_of [dict create]
set driver_of [dict create]
set current {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> cell name]} {
    if {$cell in {module input output inout wire}} {
      continue
    }
    set current [string trimleft $name \\]
    dict set cell_of $current $cell
    dict set inputs_of $current {}
    continue
  }
  if {$current ne "" && [regexp {^\s+\.([A-Za-z0-9_]+)\((.*)\),?$} $line -> pin net]} {
    set net [string trim $net]
    if {$net eq ""} {
      continue
    }
    if {$pin in $outputs} {
      dict set driver_of $net $current
    } else {
      dict lappend inputs_of $current $net
    }
    continue
  }
  if {[string match {*);} $line]} {
    set current {}
  }
}
close $file
if {[dict size $cell_of] == 0} {
  puts stderr "cell_counts: no cells in $netlist"
  exit 1
}

# Units by name, then logic by the first unit whose fan-in cone holds it
proc sequential {cell} {
  regexp {^(DFF|SDF|ICG|fakeram)} $cell
}
set unit_of [dict create]
set sinks {}
dict for {name cell} $cell_of {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    if {[sequential $cell]} {
      dict set unit_of $name $unit
      lappend sinks $name
    }
  } elseif {[sequential $cell]} {
    dict set unit_of $name top
    lappend sinks $name
  }
}
foreach sink $sinks {
  set unit [dict get $unit_of $sink]
  set queue [dict get $inputs_of $sink]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {![dict exists $driver_of $net]} {
      continue
    }
    set driver [dict get $driver_of $net]
    if {[dict exists $unit_of $driver]} {
      continue
    }
    dict set unit_of $driver $unit
    lappend queue {*}[dict get $inputs_of $driver]
  }
}

# Counts
set kinds {cells flops gates macros}
set units {}
foreach key {L R SL} {
  set count(total,$key) 0
}
dict for {name cell} $cell_of {
  set unit top
  if {[dict exists $unit_of $name]} {
    set unit [dict get $unit_of $name]
  }
  if {$unit ni $units} {
    lappend units $unit
    foreach kind $kinds {
      set count($unit,$kind) 0
    }
  }
  set found {}
  if {[string match fakeram* $cell]} {
    lappend found macros
  } else {
    lappend found cells
    if {[regexp {^(DFF|SDF)} $cell]} {
      lappend found flops
    }
    if {[string match ICG* $cell]} {
      lappend found gates
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
      incr count(total,$vt)
    }
  }
  foreach kind $found {
    incr count($unit,$kind)
    incr count(total,$kind)
  }
}
foreach kind $kinds {
  if {![info exists count(total,$kind)]} {
    set count(total,$kind) 0
  }
}

puts [format "%-12s %8s %8s %6s %6s" unit cells flops gates macros]
foreach unit [concat [lsort $units] total] {
  puts [format "%-12s %8d %8d %6d %6d" $unit $count($unit,cells) $count($unit,flops) $count($unit,gates) $count($unit,macros)]
}
set cells $count(total,cells)
puts ""
puts [format "threshold voltage: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of %d standard cells" \
  [expr {100.0 * $count(total,L) / $cells}] [expr {100.0 * $count(total,R) / $cells}] \
  [expr {100.0 * $count(total,SL) / $cells}] $cells]
