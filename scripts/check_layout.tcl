# Gate on a routed jacksmelt_cfu: openroad -exit scripts/check_layout.tcl, with the environment of scripts/checks.mk
# One session checks the constraints of the mode in LAYOUT_MODE, another (without it) the layout and its reports.

set design jacksmelt_cfu
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc finish {part} {
  puts "layout check, $part: $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
if {[info exists ::env(LAYOUT_MODE)]} {
  foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
  }
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Constraints of one mode
# Every message that reading the SDC gives fails: an object that is not found, a list left empty, a command that
# does not apply. Endpoints are checked with ideal clocks, which is all that check_setup needs.
if {[info exists ::env(LAYOUT_MODE)]} {
  set mode $::env(LAYOUT_MODE)
  utl::teeStringBegin
  read_sdc $::env(LAYOUT_MODE_SDC)
  set messages [utl::teeStringEnd]
  set unmatched {}
  set other {}
  foreach line [split $messages \n] {
    if {[regexp {not found|no valid objects} $line]} {
      lappend unmatched $line
    } elseif {[regexp {^\[(WARNING|ERROR)} $line]} {
      lappend other $line
    }
  }
  check [expr {[llength $unmatched] == 0}] \
    "$mode: every SDC name matches an object ([llength $unmatched] do not) [lindex $unmatched 0]"
  check [expr {[llength $other] == 0}] "$mode: the SDC reads without warnings ([llength $other]) [lindex $other 0]"

  set clocks [llength [all_clocks]]
  check [expr {$clocks > 0}] "$mode: $clocks clocks"
  foreach {option what} {-unconstrained_endpoints "unconstrained endpoints" -no_clock "unclocked register clock pins" \
      -loops "combinational loops"} {
    sta::redirect_string_begin
    check_setup -verbose $option
    set text [string trim [sta::redirect_string_end]]
    set count 0
    if {$text ne ""} {
      if {![regexp {There (?:are|is) (\d+)} $text -> count]} {
        set count [llength [split $text \n]]
      }
    }
    set first [lindex [split $text \n] 1]
    check [expr {$count == 0}] "$mode: $count $what [string trim $first]"
  }
  finish "$mode constraints"
}

# Pending list
proc pending_rows {path} {
  set rows {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key] && [llength [split $key :]] >= 2} {
      lappend rows $key
    }
  }
  close $handle
  return $rows
}

proc glob_match {pattern text} {
  return [string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] $text]
}

# The first row that covers CHECK, or CHECK:ITEM, of this design
proc covering_row {check item} {
  foreach row $::pending {
    set parts [split $row :]
    set name [lindex $parts 0]
    set row_check [lindex $parts 1]
    set row_item [join [lrange $parts 2 end] :]
    if {![glob_match $name $::design] || $row_check ne $check} {
      continue
    }
    if {[llength $parts] == 2 || [glob_match $row_item $item]} {
      return $row
    }
  }
  return ""
}

# A miss that a pending row lists is printed with its row and does not fail.
proc judge {ok check item message} {
  if {$ok} {
    check 1 $message
    return
  }
  set row [covering_row $check $item]
  if {$row ne ""} {
    puts "open  $message, listed by $row"
  } else {
    check 0 "$message, listed by no row of $::env(LAYOUT_PENDING)"
  }
}

if {[catch {pending_rows $::env(LAYOUT_PENDING)} pending]} {
  check 0 "pending list: $pending"
  set pending {}
}

set units [expr {double([$block getDbUnitsPerMicron])}]
proc box_um {box} {
  return [list [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}] \
    [expr {[$box xMax] / $::units}] [expr {[$box yMax] / $::units}]]
}

# Macros
# Placed and fixed, inside the core, on the manufacturing grid, unrotated, and clear of every other instance.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign [$inst getLocation] x y
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults [string tolower [$inst getPlacementStatus]]
  }
  if {$x0 < $core_x0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y0 < $core_y0 - 1e-6 || $y1 > $core_y1 + 1e-6} {
    lappend faults "outside the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "off the grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "rotated [$inst getOrient]"
  }
  if {[llength $faults]} {
    lappend illegal "[$inst getName] ([join $faults {, }])"
  }
}
check [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
  "[llength $macros] macros placed legally ([llength $illegal] not) [lindex $illegal 0]"

set overlaps {}
set macro_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# A pair of macros is reported once.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set own [$inst getName]
  set macro_pair [[$inst getMaster] isBlock]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach macro $macro_boxes {
    lassign $macro name mx0 my0 mx1 my1
    if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1 && (!$macro_pair || [string compare $name $own] < 0)} {
      lappend overlaps "$name and $own"
    }
  }
}
check [expr {[llength $overlaps] == 0}] "no macro overlaps another instance ([llength $overlaps] overlaps) [lindex $overlaps 0]"

# Supply pins
# Every power and ground pin of every instance is on a supply net of its own kind.
set unconnected 0
set first ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$first eq ""} {
        set first "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check [expr {$unconnected == 0}] "every supply pin on its supply net ($unconnected not) $first"

# Signal wiring
# A signal net with two or more pins must have wires.
set unrouted 0
set routed 0
set first ""
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$first eq ""} {
      set first [$net getName]
    }
  } else {
    incr routed
  }
}
if {$unrouted == 0} {
  check [expr {$routed > 0}] "signal nets: $routed routed, none left without wires"
} else {
  check 0 "signal nets: $unrouted with pins but no wires ($first), $routed routed"
}

# Router violations
set drc_report [file join $::env(LAYOUT_REPORTS) drc.rpt]
if {[catch {open $drc_report} handle]} {
  check 0 "router violations: no report ($drc_report)"
} else {
  set types [dict create]
  set type ""
  set unread {}
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[regexp {^violation type:\s*(.+)$} $line -> type]} {
      continue
    }
    if {[regexp {^bbox = .* on Layer (\S+)} $line -> layer]} {
      dict incr types "rules/[string map {{ } _} $type]/$layer"
      set type ""
    } elseif {$line ne "" && ![string match srcs:* $line] && [llength $unread] < 3} {
      lappend unread $line
    }
  }
  close $handle
  check [expr {[llength $unread] == 0}] "router report read in full ([llength $unread] lines not understood) [lindex $unread 0]"
  set total 0
  dict for {item count} $types {
    incr total $count
    judge 0 routing $item "router violations: $count $item"
  }
  if {$total == 0} {
    check 1 "router violations: none in $drc_report"
  }
}

# Routed timing
# Each mode's report begins with one line of figures: setup WNS at SS, then hold WNS at each corner.
set modes $::env(LAYOUT_MODES)
foreach mode $modes {
  set report [file join $::env(LAYOUT_REPORTS) timing_$mode.rpt]
  if {[catch {open $report} handle]} {
    check 0 "$mode timing: no report ($report)"
    continue
  }
  set summary [gets $handle]
  close $handle
  set slacks {}
  if {[regexp {setup WNS\s+(-?[0-9.]+) ps} $summary -> setup]} {
    lappend slacks setup SS $setup
  }
  if {[regexp {hold WNS(.*)$} $summary -> holds]} {
    set pairs [regexp -all -inline {(SS|TT|FF)\s+(-?[0-9.]+) ps} $holds]
    foreach {whole corner hold} $pairs {
      lappend slacks hold $corner $hold
    }
  }
  set corners [lmap {kind corner slack} $slacks {string cat $kind/$corner}]
  if {"setup/SS" ni $corners || "hold/SS" ni $corners || "hold/FF" ni $corners} {
    check 0 "$mode timing: setup at SS and hold at SS and FF not all in the first line of $report"
    continue
  }
  foreach {kind corner slack} $slacks {
    judge [expr {$slack >= 0}] slack $kind/$mode/$corner [format "%s slack %s/%s %.1f ps" $kind $mode $corner $slack]
  }
}

finish "macros, supply, wiring, router and timing"
