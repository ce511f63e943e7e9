# Holds a placed jacksmelt_cfu to its floorplan and scan targets: openroad -exit scripts/check_floorplan.tcl
# Reads LAYOUT_LEFS, LAYOUT_DEF, LAYOUT_DIR (the flow folder) and LAYOUT_LIMITS from the environment.

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
source [file join $::env(LAYOUT_DIR) settings.tcl]
source [file join [file dirname [info script]] utilization.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::units}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# Outline
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
check [expr {abs($width - $core_width) < 0.001 && abs($height - $core_height) < 0.001}] \
  [format "core %.2f x %.2f um, settings %.2f x %.2f um" $width $height $core_width $core_height]
check [expr {abs($width / $height - 2.5) < 0.05}] [format "core aspect %.3f to 1, long side south" [expr {$width / $height}]]

# Utilization
# The specification's figure is the placed design's, which check-utilization holds; it is printed here
set figures [utilization $block]
set used [dict get $figures utilization]
puts [format "note  utilization %.2f%% (%.0f um2 of cells beside %.0f um2 of macros), at most %.1f%%, judged by the utilization check" \
  [expr {100 * $used}] [dict get $figures cell_area] [dict get $figures macro_area] [expr {100 * $target_utilization}]]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 17}] "[llength $macros] macros, 17 expected"

set grid [$tech getManufacturingGrid]
set by_kind [dict create]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign [$inst getLocation] x y
  check [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"
  check [expr {$x0 >= $core_x0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y0 >= $core_y0 - 1e-6 && $y1 <= $core_y1 + 1e-6}] \
    "$name inside the core"
  check [expr {[$inst getOrient] in {R0 MY}}] "$name orientation [$inst getOrient], unrotated"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
  set layers {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    lappend layers [[$obstruction getTechLayer] getName]
  }
  check [expr {[llength [lsort -unique $layers]] > 0 && [lsort -unique $layers] eq [lsort -unique [lsearch -all -inline -regexp $layers {^M[1-4]$}]]}] \
    "$name blocks [lsort -unique $layers] only"
  if {[regexp {u_tag} $name]} {
    dict lappend by_kind tag $inst
  } elseif {[regexp {g_bank\\?\[(\d+)} $name]} {
    dict lappend by_kind bank $inst
  } elseif {[regexp {g_offset\\?\[(\d+)} $name]} {
    dict lappend by_kind offset $inst
  } elseif {[regexp {g_entry\\?\[(\d+)} $name]} {
    dict lappend by_kind entry $inst
  }
}
foreach {kind count} {tag 1 bank 8 offset 4 entry 4} {
  check [expr {[dict exists $by_kind $kind] && [llength [dict get $by_kind $kind]] == $count}] "$count $kind macros"
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[overlap [box_um [$a getBBox]] [box_um [$b getBBox]]]} {
      check 0 "[$a getName] overlaps [$b getName]"
    }
  }
}

foreach inst [concat [dict get $by_kind tag] [dict get $by_kind bank]] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  check [expr {abs($y1 - $core_y1) < 0.05}] "[$inst getName] stands on the north edge"
}
set middle [expr {($core_x0 + $core_x1) / 2}]
foreach inst [concat [dict get $by_kind offset] [dict get $by_kind entry]] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  regexp {\[(\d+)} [$inst getName] -> index
  set west [expr {$index < 2}]
  set end_ok [expr {$west ? $x0 - $core_x0 < 0.05 : $core_x1 - $x1 < 0.05}]
  set end_ok [expr {$end_ok || ($west ? $x1 <= $middle : $x0 >= $middle)}]
  check $end_ok "[$inst getName] in the [expr {$west ? {west} : {east}}] end stack"
}

# Orientation by role
# Banks stand in mirrored pairs, the even bank of a pair in MY with its pins east, the odd one
# in R0 with its pins west, facing one channel. End-stack macros face the middle.
foreach inst [concat [dict get $by_kind bank] [dict get $by_kind offset] [dict get $by_kind entry]] {
  regexp {(g_\w+)\\?\[(\d+)} [$inst getName] -> kind index
  if {$kind eq "g_bank"} {
    set wanted [expr {$index % 2 == 0 ? "MY" : "R0"}]
  } else {
    set wanted [expr {$index < 2 ? "MY" : "R0"}]
  }
  check [expr {[$inst getOrient] eq $wanted}] "[$inst getName] in $wanted, found [$inst getOrient]"
}

# Pin edges and channels
# A fakeram has its pins on the master's left edge: west in R0, east in MY. A pin edge must
# face rows or a channel, never the core's edge or an abutting macro; pin-free sides of
# neighbours abut.
proc pin_edge {inst} {
  return [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
}
set min_channel [expr {min($bank_channel, $tag_channel) - 2.0}]
foreach a $macros {
  lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
  set edge [pin_edge $a]
  set edge_x [expr {$edge eq "east" ? $ax1 : $ax0}]
  check [expr {abs($edge_x - $core_x0) > 0.05 && abs($edge_x - $core_x1) > 0.05}] \
    "[$a getName] pin edge ($edge) faces into the core"
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
    if {$by1 <= $ay0 + 1e-6 || $ay1 <= $by0 + 1e-6 || $bx0 < $ax0} {
      continue
    }
    set gap [expr {$bx0 - $ax1}]
    if {$gap > 10.0} {
      continue
    }
    set pins_face [expr {[pin_edge $a] eq "east" || [pin_edge $b] eq "west"}]
    if {$pins_face} {
      check [expr {$gap >= $min_channel}] [format "channel %.2f um between %s and %s" $gap [$a getName] [$b getName]]
    } else {
      check [expr {$gap <= 0.05 || $gap >= 2 * $macro_halo_x}] \
        [format "%s and %s meet on pin-free sides, %.3f um apart" [$a getName] [$b getName] $gap]
    }
  }
}

# Keep-outs
# No cell within the halo of a macro or inside a placement blockage.
set keepouts {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [$inst getName] [list [expr {$x0 - $macro_halo_x}] [expr {$y0 - $macro_halo_y}] \
    [expr {$x1 + $macro_halo_x}] [expr {$y1 + $macro_halo_y}]]]
}
foreach blockage [$block getBlockages] {
  lappend keepouts [list blockage [box_um [$blockage getBBox]]]
}
set intruders 0
set first ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlap $box [lindex $keepout 1]]} {
      incr intruders
      if {$first eq ""} {
        set first "[$inst getName] in the keep-out of [lindex $keepout 0]"
      }
    }
  }
}
check [expr {$intruders == 0}] "no cell in a macro halo or channel ($intruders found) $first"

# Pins
set order {}
set handle [open $pin_order_file]
while {[gets $handle line] >= 0} {
  if {![string match "#*" $line] && [string trim $line] ne ""} {
    lappend order $line
  }
}
close $handle
set offsets [dict get $by_kind offset]
set west_stack_end 0
set east_stack_start $core_x1
foreach inst $offsets {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x1 <= $middle} {
    set west_stack_end [expr {max($west_stack_end, $x1)}]
  } else {
    set east_stack_start [expr {min($east_stack_start, $x0)}]
  }
}
set listed [dict create]
set previous [dict create]
set bad_side {}
set bad_order {}
set bad_layer {}
set under_stack {}
set top_routing [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
foreach line $order {
  lassign $line edge group name
  dict set listed $name 1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend bad_side "$name (no such port)"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend bad_side "$name ([llength $bpins] pin shapes)"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  lassign [box_um $shape] x0 y0 x1 y1
  set layer [[$shape getTechLayer] getName]
  set x [expr {($x0 + $x1) / 2}]
  if {($edge eq "south" && abs($y0 - $die_y0) > 1e-6) || ($edge eq "north" && abs($y1 - $die_y1) > 1e-6)} {
    lappend bad_side $name
  }
  set sequence [expr {$edge eq "south" ? "south" : "$edge $group"}]
  if {[dict exists $previous $sequence] && $x <= [dict get $previous $sequence]} {
    lappend bad_order $name
  }
  dict set previous $sequence $x
  if {$layer ni $pin_layers || [[$shape getTechLayer] getRoutingLevel] > $top_routing} {
    lappend bad_layer "$name ($layer)"
  }
  if {$edge eq "south" && ($x < $west_stack_end || $x > $east_stack_start)} {
    lappend under_stack $name
  }
  dict incr count_of "$edge $layer"
}
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
check [expr {[llength $missing] == 0}] "every signal port in the pin order ([llength $missing] missing) [lrange $missing 0 4]"
check [expr {[llength $bad_side] == 0}] "pins on their edges ([llength $bad_side] off) [lrange $bad_side 0 4]"
check [expr {[llength $bad_order] == 0}] "pins west to east in the pin order, the south edge as one run ([llength $bad_order] out of order) [lrange $bad_order 0 4]"
check [expr {[llength $bad_layer] == 0}] "pins on $pin_layers ([llength $bad_layer] elsewhere) [lrange $bad_layer 0 4]"
check [expr {[llength $under_stack] == 0}] \
  [format "south pins clear of the end stacks, between %.2f and %.2f um (%d under them)" \
    $west_stack_end $east_stack_start [llength $under_stack]]
# Supply straps stay clear of the pin fields: none runs within 2 um of a pin on its column and layer.
set strap_columns [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in $pin_layers && [$wire getDY] > [$wire getDX]} {
        dict lappend strap_columns [[$wire getTechLayer] getName] [box_um $wire]
      }
    }
  }
}
set blocked {}
foreach line $order {
  lassign $line edge group name
  set shape [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  lassign [box_um $shape] x0 y0 x1 y1
  if {![dict exists $strap_columns $layer]} {
    continue
  }
  foreach column [dict get $strap_columns $layer] {
    lassign $column low bottom high top
    if {$x0 < $high + 0.024 && $x1 > $low - 0.024 && $bottom < $y1 + 2.0 && $top > $y0 - 2.0} {
      lappend blocked $name
      break
    }
  }
}
check [expr {[llength $blocked] == 0}] "pins clear of supply straps on their layer ([llength $blocked] on a strap column) [lrange $blocked 0 4]"

foreach key [lsort [dict keys $count_of]] {
  puts [format "      %s pins: %d" $key [dict get $count_of $key]]
}

# Routing layers against the specification's limits
set handle [open $::env(LAYOUT_LIMITS)]
set limits [read $handle]
close $handle
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> limit_top
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply
check [expr {[lindex $signal_layers end] eq $limit_top && [lindex $clock_layers end] eq $limit_top}] \
  "signals and clocks routed up to [lindex $signal_layers end], limit $limit_top"
check [expr {$supply_top_layer eq $limit_supply}] "supply up to $supply_top_layer, limit $limit_supply"
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_level 0
foreach layer $supply_layers {
  set supply_level [expr {max($supply_level, [[$tech findLayer $layer] getRoutingLevel])}]
}
check [expr {$supply_level == [[$tech findLayer $limit_supply] getRoutingLevel]}] \
  "power grid on $supply_layers, up to $limit_supply"

# Taps
# Every cell lies within the kit's distance of a tap along both of its wells: the wells of a
# row are shared with the rows above and below, so taps of the cell's own row serve both, and
# taps of each neighbour row serve one.
set row_height_dbu [expr {round($row_height * $units)}]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict lappend taps [expr {round($y0 * $units) / $row_height_dbu}] [expr {($x0 + $x1) / 2}]
  }
}
dict for {row list} $taps {
  dict set taps $row [lsort -real $list]
}
proc nearest_tap {row x} {
  if {![dict exists $::taps $row]} {
    return 1e9
  }
  set list [dict get $::taps $row]
  set index [lsearch -bisect -real $list $x]
  set best 1e9
  foreach i [list $index [expr {$index + 1}]] {
    if {$i >= 0 && $i < [llength $list]} {
      set best [expr {min($best, abs([lindex $list $i] - $x))}]
    }
  }
  return $best
}
set far 0
set first ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set row [expr {round($y0 * $units) / $row_height_dbu}]
  set x [expr {($x0 + $x1) / 2}]
  set own [nearest_tap $row $x]
  set below [expr {min($own, [nearest_tap [expr {$row - 1}] $x])}]
  set above [expr {min($own, [nearest_tap [expr {$row + 1}] $x])}]
  if {$below > $tap_rule || $above > $tap_rule} {
    incr far
    if {$first eq ""} {
      set first [format "%s at %.2f %.2f" [$inst getName] $x $y0]
    }
  }
}
check [expr {$far == 0}] "every cell within $tap_rule um of a tap along both wells ($far beyond) $first"
set bare_rows 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set index [expr {round($y0 * $units) / $row_height_dbu}]
  for {set x $x0} {$x <= $x1} {set x [expr {$x + 1.0}]} {
    if {[nearest_tap $index $x] > $tap_rule} {
      incr bare_rows
      break
    }
  }
}
check [expr {$bare_rows == 0}] "every row, beside macros too, within $tap_rule um of a tap ($bare_rows rows beyond)"

# Scan chains
# Each chain runs from scan_in[i] through the scan inputs of its flops to scan_out[i], through
# buffers and inverters only, and holds the flops of one clock.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port or clock-tree root behind a clock pin: through buffers, inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [input_of $inst]
    } else {
      return "[$inst getName]"
    }
  }
  return ""
}

# The scan inputs and scan output ports that a net reaches through repeaters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
          set output [output_of $inst]
          if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set chained [dict create]
set chain_index 0
set chain_report {}
while 1 {
  set port [$block findBTerm "scan_in\[$chain_index\]"]
  if {$port eq "NULL"} {
    break
  }
  set length 0
  set clocks {}
  set end ""
  set net [$port getNet]
  set broken ""
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set broken "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $chained $item]} {
      set broken "loops back at [$item getName]"
      break
    }
    dict set chained $item $chain_index
    incr length
    lappend clocks [clock_root [$item findITerm CLK]]
    set net [[$item findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  lappend chain_report [list $chain_index $length $clocks]
  check [expr {$broken eq "" && $end eq "scan_out\[$chain_index\]"}] \
    "chain $chain_index: scan_in to $end through $length flops $broken"
  check [expr {[llength $clocks] == 1 && [lindex $clocks 0] in {clk hclk}}] "chain $chain_index on one clock: $clocks"
  incr chain_index
}
check [expr {$chain_index > 0}] "$chain_index scan chains"
check [expr {[dict size $chained] == [llength $scan_flops]}] \
  "[dict size $chained] of [llength $scan_flops] scan flops on a chain"
set core_lengths {}
foreach entry $chain_report {
  lassign $entry index length clocks
  if {$clocks eq "clk"} {
    lappend core_lengths $length
  }
}
if {[llength $core_lengths]} {
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  check [expr {$longest <= 600 && $shortest >= 400}] \
    "core chains of $shortest to $longest flops, about 500 each"
}
set unenabled 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $scan_flops {
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne $scan_enable} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      set net NULL
      break
    }
    set net [[input_of [$driver getInst]] getNet]
  }
  if {$net ne $scan_enable} {
    incr unenabled
  }
}
check [expr {$unenabled == 0}] "every scan flop enabled from scan_en through buffers ($unenabled not)"

puts "floorplan check: $failures failed"
if {$failures} {
  exit 1
}
