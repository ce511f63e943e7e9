#!/usr/bin/env tclsh
# SLVT share of the standard cells in a layout (DEF) or gate netlist (Verilog), held to the specification's 35%
#
# usage: tclsh scripts/check_slvt.tcl FILE.def|FILE.v [LIMIT_PERCENT]
#
# Taps, fillers and decaps are left out, since they carry no logic; macros are not standard cells. A file that can't
# be read, or that holds no standard cell, fails.

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: check_slvt.tcl FILE.def|FILE.v \[LIMIT_PERCENT\]"
  exit 2
}
set path [lindex $argv 0]
set limit [expr {[llength $argv] == 2 ? [lindex $argv 1] : 35.0}]
if {[catch {open $path} file]} {
  puts "check_slvt: FAIL, cannot read $path"
  exit 1
}

set masters {}
if {[string match *.def $path]} {
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      lappend masters $master
    }
  }
} else {
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+\S+\s*\($} $line -> master]} {
      lappend masters $master
    }
  }
}
close $file

array set count {L 0 R 0 SL 0 SRAM 0}
set cells 0
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    continue
  }
  incr count($vt)
  incr cells
}
if {$cells == 0} {
  puts "check_slvt: FAIL, no standard cells in $path"
  exit 1
}

set share [expr {100.0 * $count(SL) / $cells}]
set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
puts [format "check_slvt: %s, SLVT %.1f%% of %d standard cells (limit %.0f%%); LVT %d, RVT %d, SLVT %d" \
  $verdict $share $cells $limit $count(L) $count(R) $count(SL)]
exit [expr {$verdict eq "pass" ? 0 : 1}]
