# Pins of jacksmelt_cfu in the compute unit's order

set stage pins
source [file join $::env(LAYOUT_DIR) setup.tcl]

read_stage floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]

# Order file against the netlist's ports
set order {}
set handle [open $pin_order_file]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend order $line
}
close $handle

set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] $bterm
}
set listed {}
foreach line $order {
  lassign $line edge group pin
  if {![dict exists $ports $pin]} {
    error "pin order names $pin, which the netlist does not have"
  }
  if {[dict exists $listed $pin]} {
    error "pin order names $pin twice"
  }
  dict set listed $pin $edge
  lappend pins_of($edge,$group) $pin
  if {![info exists groups($edge)] || [lsearch -exact $groups($edge) $group] < 0} {
    lappend groups($edge) $group
  }
}
dict for {pin bterm} $ports {
  if {![dict exists $listed $pin]} {
    error "port $pin is missing from the pin order"
  }
}

# Slots
# Slot k of a run lies one M7 pitch after slot k-1. Even slots take M5, odd ones M7; a slot
# is snapped to its layer's nearest track. M5 slots that would touch a supply strap of the
# grid's M5 pattern stay empty.
set m5_track_offset 0.012
set m5_track_pitch 0.048
set m7_track_offset 0.016
set m7_track_pitch 0.064
set strap_clearance [expr {$m5_width / 2 + 0.024 + 0.012}]

proc on_m5_strap {x} {
  set period [expr {$::m5_pitch / 2}]
  set phase [expr {fmod($x - $::core_margin - $::m5_offset, $period)}]
  if {$phase < 0} {
    set phase [expr {$phase + $period}]
  }
  return [expr {$phase < $::strap_clearance || $period - $phase < $::strap_clearance}]
}

proc snap {x offset pitch} {
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

# Returns one {pin layer x} a pin, slots from x0 on.
proc fill_slots {pins x0} {
  set placed {}
  set slot 0
  foreach pin $pins {
    while 1 {
      set x [expr {$x0 + $slot * $::pin_slot}]
      if {$slot % 2 == 0} {
        set layer M5
        set x [snap $x $::m5_track_offset $::m5_track_pitch]
      } else {
        set layer M7
        set x [snap $x $::m7_track_offset $::m7_track_pitch]
      }
      incr slot
      if {$layer eq "M5" && [on_m5_strap $x]} {
        continue
      }
      lappend placed [list $pin $layer $x]
      break
    }
  }
  return $placed
}

# Centres a run of pins on x, starting on an M7 track.
proc centred_run {pins centre} {
  set x0 [expr {$centre - [llength $pins] * $::pin_slot / 2}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set x0 [snap $x0 $::m7_track_offset $::m7_track_pitch]
    set run [fill_slots $pins $x0]
    set span [expr {[lindex $run end 2] - [lindex $run 0 2]}]
    set x0 [expr {$x0 + $centre - ([lindex $run 0 2] + $span / 2)}]
  }
  return $run
}

proc place_run {run y} {
  foreach entry $run {
    lassign $entry pin layer x
    set width [expr {$layer eq "M5" ? 0.024 : 0.032}]
    place_pin -pin_name $pin -layer $layer -location [list [format %.3f $x] $y] \
      -pin_size [list $width $::pin_depth]
  }
}

# South edge
# One run in the middle of the edge, clear of the stretches under the end stacks.
set south_pins {}
foreach group $groups(south) {
  set south_pins [concat $south_pins $pins_of(south,$group)]
}
set south_run [centred_run $south_pins [expr {$die_urx / 2}]]
place_run $south_run [expr {$pin_depth / 2}]
puts [format "south pins: %d from %.3f to %.3f um" [llength $south_run] \
  [lindex $south_run 0 2] [lindex $south_run end 2]]

# North edge
# AHB-Lite sits in the gap between the west stack and the north row, the core clock, reset and
# scan enable at the top of the tag channel, in the middle. The stitch takes the flops of each
# chain from a strip of the core, so the core chains' scan ports are spread west to east over
# the whole edge, on M7, which crosses the macros freely.
set macros [find_macros]
set tag [lindex [dict get $macros tags] 0]
set banks [dict get $macros banks]
set offsets [dict get $macros offsets]
set west_gap [list [lindex [box_of [lindex $offsets 0]] 2] [lindex [box_of [lindex $banks 0]] 0]]
set tag_channel_span [list [lindex [box_of [lindex $banks 3]] 2] [lindex [box_of $tag] 0]]
set north_y [expr {$die_ury - $pin_depth / 2}]

set taken {}
foreach {group span} [list ahb $west_gap core_clock $tag_channel_span] {
  set centre [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
  set run [centred_run $pins_of(north,$group) $centre]
  place_run $run $north_y
  lappend taken [list [lindex $run 0 2] [lindex $run end 2]]
  puts [format "north %s pins: %d from %.3f to %.3f um, in %.3f to %.3f" $group [llength $run] \
    [lindex $run 0 2] [lindex $run end 2] {*}$span]
}

# A scan pair that would land on another group moves just east of it.
set clearance 0.3
set pairs [expr {[llength $pins_of(north,scan)] / 2}]
set step [expr {$core_width / $pairs}]
set run {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set centre [expr {$core_margin + ($pair + 0.5) * $step}]
  foreach range $taken {
    lassign $range low high
    if {$centre > $low - $clearance - $m7_track_pitch && $centre < $high + $clearance + $m7_track_pitch} {
      set centre [expr {$high + $clearance + 2 * $m7_track_pitch}]
    }
  }
  foreach pin [lrange $pins_of(north,scan) [expr {2 * $pair}] [expr {2 * $pair + 1}]] side {-1 1} {
    set x [snap [expr {$centre + $side * $m7_track_pitch}] $m7_track_offset $m7_track_pitch]
    lappend run [list $pin M7 $x]
  }
}
place_run $run $north_y
puts [format "north scan pins: %d pairs, %.2f um apart" $pairs $step]

write_stage
