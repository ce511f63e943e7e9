# Standard-cell utilization of a layout: cell area over the core area left beside the macros
# openroad -exit scripts/utilization.tcl, with LAYOUT_LEFS, LAYOUT_DEF and LAYOUT_DIR (the flow folder) in the
# environment, holds the placed design to at most the target of the flow's settings. A miss passes as open\n# only where UTILIZATION_PENDING names a list with a placed-utilization row. Sourced by another
# script, it gives the proc alone.

# Taps count as cells. Filler and decap cells (CORE SPACER) are left out, since they only fill what is free.
proc utilization {block} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area core_area $core_area \
    utilization [expr {$cell_area / ($core_area - $macro_area)}]]
}

if {[[ord::get_db] getChip] ne "NULL"} {
  return
}

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
source [file join $::env(LAYOUT_DIR) settings.tcl]

set figures [utilization [ord::get_db_block]]
if {[dict get $figures cells] == 0} {
  puts "utilization: FAIL, no standard cells in $::env(LAYOUT_DEF)"
  exit 1
}

# The target is a floorplan figure, taken before the clock tree and hold repair, so a later layout is refused.
set later 0
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  } elseif {[regexp {^(clkbuf|hold[0-9])} [$inst getName]]} {
    incr later
  }
}
if {$later > 0 || $fill > 0} {
  puts "utilization: FAIL, $::env(LAYOUT_DEF) is past placement ($later clock tree and hold cells, $fill filler cells)"
  exit 1
}

set used [dict get $figures utilization]
set figure [format "%.2f%% (%d cells, %.0f um2, beside %.0f um2 of macros in %.0f um2 of core), at most %.1f%%" \
  [expr {100 * $used}] [dict get $figures cells] [dict get $figures cell_area] [dict get $figures macro_area] \
  [dict get $figures core_area] [expr {100 * $target_utilization}]]
if {$used <= $target_utilization} {
  puts "utilization: pass, $figure"
  exit 0
}

# A miss is open, not passed, while the pending list's placed-utilization row gives a figure that the design does not
# exceed; a design that grows past the listed figure fails
set listed ""
if {[info exists ::env(UTILIZATION_PENDING)] && $::env(UTILIZATION_PENDING) ne ""} {
  if {[catch {open $::env(UTILIZATION_PENDING)} handle]} {
    puts "utilization: FAIL, $figure, and the pending list can't be read: $handle"
    exit 1
  }
  foreach line [split [read $handle] \n] {
    if {[lindex [split [string trim $line]] 0] eq "placed-utilization"} {
      if {![regexp {(\d+\.\d+)%} $line -> listed]} {
        puts "utilization: FAIL, $figure, and the placed-utilization row gives no figure"
        exit 1
      }
    }
  }
  close $handle
}
if {$listed ne "" && 100 * $used <= $listed + 0.005} {
  puts "utilization: open, $figure, listed at $listed% by placed-utilization"
  exit 0
}
if {$listed ne ""} {
  puts "utilization: FAIL, $figure, over the $listed% that placed-utilization lists"
  exit 1
}
puts "utilization: FAIL, $figure"
exit 1
