# Standard-cell utilization of a layout: cell area over the core area left beside the macros
# openroad -exit scripts/utilization.tcl, with LAYOUT_LEFS and LAYOUT_DEF in the environment,
# or sourced by another script for the proc alone.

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
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area core_area $core_area \
    utilization [expr {$cell_area / ($core_area - $macro_area)}]]
}

# Run on its own, it reads the layout and prints the figures.
if {[[ord::get_db] getChip] eq "NULL"} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  set figures [utilization [ord::get_db_block]]
  puts [format "cells %d, cell area %.1f um2, macro area %.1f um2, core area %.1f um2, utilization %.1f%%" \
    [dict get $figures cells] [dict get $figures cell_area] [dict get $figures macro_area] \
    [dict get $figures core_area] [expr {100 * [dict get $figures utilization]}]]
}
