# Floorplan of jacksmelt_cfu: outline, rows, tracks, macros and keep-outs

set stage floorplan
source [file join $::env(LAYOUT_DIR) setup.tcl]

read_kit_views 1
read_verilog $::env(LAYOUT_NETLIST)
link_design $top
set block [ord::get_db_block]

# Outline and rows
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]

# Macros by master and wrapper index
set macros [find_macros]
foreach kind {tags banks offsets entries} {
  set $kind [dict get $macros $kind]
}
foreach {kind list count} [list tag $tags 1 bank $banks 8 offset $offsets 4 entry $entries 4] {
  if {[llength $list] != $count} {
    error "found [llength $list] $kind macros, expected $count"
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 17} {
  error "the netlist holds $macro_count macros, expected 17"
}

proc width_of {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# Every fakeram pin is an M4 shape on the left edge of the master, 0.024 um wide.
# A macro's lower edge is put on the M4 track pitch so the pins sit on tracks, and its pin
# edge on an M5 track so a via can land on each pin, unless it abuts a neighbour exactly.
# R0 puts the pins on the west side, MY on the east side.
set m4_pitch 0.048
proc snap_macro {x y orient width direction} {
  set pitch $::m4_pitch
  set y [expr {floor($y / $pitch + 1e-6) * $pitch}]
  if {$orient eq "R0"} {
    set target 0.0
    set edge $x
  } else {
    set target [expr {$pitch / 2}]
    set edge [expr {$x + $width}]
  }
  set remainder [expr {fmod($edge - $target, $pitch)}]
  if {$remainder < 0} {
    set remainder [expr {$remainder + $pitch}]
  }
  if {$direction ne "abut" && $remainder > 1e-6 && $pitch - $remainder > 1e-6} {
    if {$direction eq "east"} {
      set x [expr {$x + $pitch - $remainder}]
    } else {
      set x [expr {$x - $remainder}]
    }
  }
  return [list [format %.3f $x] [format %.3f $y]]
}

# Positions are in core coordinates until they are placed.
proc put_macro {inst x y orient direction} {
  set width [width_of $inst]
  lassign [snap_macro [expr {$x + $::core_llx}] [expr {$y + $::core_lly}] $orient $width $direction] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return [expr {$x + $width - $::core_llx}]
}

# End stacks
# Offset macro k holds lanes 8k to 8k+7. The macro of the lanes nearer the middle sits lower,
# closer to its lane slices. Pins face the middle of the block.
set offset_width [width_of [lindex $offsets 0]]
set offset_height [height_of [lindex $offsets 0]]
set entry_width [width_of [lindex $entries 0]]
set entry_height [height_of [lindex $entries 0]]
set stack_top $core_height
set stack_upper_y [expr {$stack_top - $offset_height}]
set stack_lower_y [expr {$stack_upper_y - $stack_gap - $offset_height}]
set entry_y [expr {$stack_lower_y - $stack_gap - $entry_height}]
set east_x [expr {$core_width - $offset_width}]

put_macro [lindex $offsets 0] 0 $stack_upper_y MY east
put_macro [lindex $offsets 1] 0 $stack_lower_y MY east
put_macro [lindex $offsets 3] $east_x $stack_upper_y R0 west
put_macro [lindex $offsets 2] $east_x $stack_lower_y R0 west

# Entry macros side by side under each stack, both with pins toward the middle, so the outer
# one faces a channel that ends at the stack's inner edge.
set entry_channel [expr {$offset_width - 2 * $entry_width}]
put_macro [lindex $entries 0] 0 $entry_y MY east
put_macro [lindex $entries 1] [expr {$offset_width - $entry_width}] $entry_y MY west
put_macro [lindex $entries 2] $east_x $entry_y R0 east
put_macro [lindex $entries 3] [expr {$core_width - $entry_width}] $entry_y R0 west

# North row
# Banks stand in mirrored pairs around a shared pin channel, and pairs abut on their pin-free
# sides. The tag macro stands in the middle with its own channel on the west, and abuts bank 4.
set bank_width [width_of [lindex $banks 0]]
set bank_height [height_of [lindex $banks 0]]
set tag_width [width_of [lindex $tags 0]]
set tag_height [height_of [lindex $tags 0]]
set row_width [expr {8 * $bank_width + 4 * $bank_channel + $tag_width + $tag_channel}]
set row_x [expr {($core_width - $row_width) / 2}]
set bank_y [expr {$core_height - $bank_height}]
set tag_y [expr {$core_height - $tag_height}]

set channels {}
set cursor $row_x
set next_abuts 0
foreach pair {{0 1} {2 3} tag {4 5} {6 7}} {
  if {$pair eq "tag"} {
    set channel_x $cursor
    set cursor [expr {$cursor + $tag_channel}]
    set cursor [put_macro [lindex $tags 0] $cursor $tag_y R0 east]
    lappend channels [list tag $channel_x [expr {$cursor - $tag_width}] [expr {max($tag_y, $bank_y)}]]
    set next_abuts 1
    continue
  }
  lassign $pair west east
  set direction [expr {$next_abuts ? "abut" : "east"}]
  set cursor [put_macro [lindex $banks $west] $cursor $bank_y MY $direction]
  set next_abuts 1
  set channel_x $cursor
  set cursor [expr {$cursor + $bank_channel}]
  set cursor [put_macro [lindex $banks $east] $cursor $bank_y R0 east]
  lappend channels [list "banks $west and $east" $channel_x [expr {$cursor - $bank_width}] $bank_y]
}
set west_entry_channel [list "entries 0 and 1" $entry_width [expr {$offset_width - $entry_width}] $entry_y]
set east_entry_channel [list "entries 2 and 3" [expr {$core_width - $offset_width + $entry_width}] \
  [expr {$core_width - $entry_width}] $entry_y]
lappend channels $west_entry_channel $east_entry_channel

# Keep-outs
# Rows are cut around the macros, and the row pieces left inside channels are dropped.
# Channels also get a hard placement blockage down to the row edge.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_row_piece

foreach channel $channels {
  lassign $channel name x0 x1 y0
  set x0 [expr {$x0 + $core_llx}]
  set x1 [expr {$x1 + $core_llx}]
  set y0 [expr {$y0 + $core_lly - $macro_halo_y}]
  create_blockage -region [list $x0 $y0 $x1 $core_ury]
  puts [format "channel %-16s %6.2f um wide" $name [expr {$x1 - $x0}]]
}

# Scan flops
# They replace the plain flops before the taps and the grid join the supplies.
source [file join $::env(LAYOUT_DIR) scan_swap.tcl]

# Report
set core_area [expr {$core_width * $core_height}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_urx $die_ury]
puts [format "macro area %.0f um2, cell area %.0f um2 with scan flops, %.1f%% of the area left beside the macros" \
  $macro_area $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

write_stage
