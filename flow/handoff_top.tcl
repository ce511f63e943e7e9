# One-instance top on the hand-off abstract: placement, supply from above, pins to the top's edges, routing

set stage [file join handoff_top $::env(HANDOFF_TOP_NAME)]
source [file join $::env(LAYOUT_DIR) setup.tcl]

read_lef $::env(HANDOFF_TOP_TECH_LEF)
read_lef $::env(HANDOFF_TOP_LEF)
set db [ord::get_db]
set master [$db findMaster $top]

# Top and outline
# The margin is a whole number of 8.64 um, the least common multiple of every track pitch and of the row height,
# so the block's pins stay on the top's tracks.
set margin 17.28
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip handoff_top]
set block_width [um [$master getWidth]]
set block_height [um [$master getHeight]]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 [dbu $die_width] [dbu $die_height]]
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
puts [format "top: %.3f x %.3f um, block %.3f x %.3f um" $die_width $die_height $block_width $block_height]

# Block
set inst [odb::dbInst_create $block $master u_cfu]
place_inst -name u_cfu -location [list $margin $margin] -orientation R0 -status LOCKED

# Pins of the sample
# South: the lowest, middle and highest bit of each port, and every squash bit. North: every AHB-Lite pin (h*).
set port_bits [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  set edges [list [list south [$box yMin]] [list north [expr {[$master getHeight] - [$box yMax]}]] \
    [list west [$box xMin]] [list east [expr {[$master getWidth] - [$box xMax]}]]]
  set side [lindex [lsort -integer -index 1 $edges] 0 0]
  if {$side ni {south north}} {
    error "pin $name lies nearest the $side edge, where the top has no ports"
  }
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> port bit]} {
    set port $name
    set bit 0
  }
  dict lappend port_bits $side/$port [list $bit $name]
}
set sample {}
dict for {key bits} $port_bits {
  lassign [split $key /] side port
  set bits [lsort -integer -index 0 $bits]
  if {$side eq "south" && ![string match squash_* $port]} {
    set picks [lsort -unique -integer [list 0 [expr {[llength $bits] / 2}] [expr {[llength $bits] - 1}]]]
    foreach index $picks {
      lappend sample [list $side [lindex $bits $index 1]]
    }
  } elseif {($side eq "south") || ($side eq "north" && [string match h* $port])} {
    foreach entry $bits {
      lappend sample [list $side [lindex $entry 1]]
    }
  }
}

# Nets and top ports
# Each top port stands on the top's edge straight across from its block pin, on the pin's layer and width.
set origin [dbu $margin]
foreach entry $sample {
  lassign $entry side name
  set mterm [$master findMTerm $name]
  set top_name [string map {[ _ ] {}} $name]
  set net [odb::dbNet_create $block $top_name]
  set bterm [odb::dbBTerm_create $net $top_name]
  $bterm setIoType [$mterm getIoType]
  [$inst findITerm $name] connect $net
  set mpin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$mpin_box getTechLayer] getName]
  set x [um [expr {$origin + ([$mpin_box xMin] + [$mpin_box xMax]) / 2}]]
  set width [um [expr {[$mpin_box xMax] - [$mpin_box xMin]}]]
  set depth [um [expr {[$mpin_box yMax] - [$mpin_box yMin]}]]
  set y [expr {$side eq "south" ? $depth / 2 : $die_height - $depth / 2}]
  place_pin -pin_name $top_name -layer $layer -location [list $x $y] -pin_size [list $width $depth]
}
puts "signal nets: [llength $sample]"

# Supply from above
# The GPU's bumps land on the block's M9 straps through the Pad layer above them, the only layer over M9 in the
# kit. Pad straps run east to west over the block, VDD and VSS in turn, and join each M9 strap of their net where
# they cross it, through arrays of the via in flow/handoff_top_via.lef, whose cuts are the deck's 120 nm.
add_global_connection -net VDD -inst_pattern u_cfu -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_cfu -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Offsets are centre lines from the block's lower edge, so the first VDD strap lies 2 um inside it.
set pad_width 8.0
set pad_pitch 25.0
set pad_offset 6.0
define_pdn_grid -name block_supply -macro -instances u_cfu -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid block_supply -layer Pad -width $pad_width -pitch $pad_pitch -offset $pad_offset
read_lef [file join $::env(LAYOUT_DIR) handoff_top_via.lef]
add_pdn_connect -grid block_supply -layers {M9 Pad} -fixed_vias VIA9Pad_120 -cut_pitch 0.24
pdngen

# Supply connections
# A via counts as a connection when its M9 shape lies on an M9 pin shape of its own net. The grid generator
# places vias over the block's obstructions as well, and the detailed router doesn't check them, so vias whose M9
# shape overlaps an M9 obstruction of the block are counted here: a chip router that honours the abstract would
# refuse them.
set m9_obstructions {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M9"} {
    lappend m9_obstructions [list [expr {$origin + [$box xMin]}] [expr {$origin + [$box yMin]}] \
      [expr {$origin + [$box xMax]}] [expr {$origin + [$box yMax]}]]
  }
}
set obstructed_vias 0
set missed_straps 0
foreach net_name {VDD VSS} {
  set straps {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {$origin + [$box xMin]}] [expr {$origin + [$box yMin]}] \
          [expr {$origin + [$box xMax]}] [expr {$origin + [$box yMax]}]]
      }
    }
  }
  set vias 0
  set cuts 0
  set reached [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      foreach shape [$sbox getViaBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "V9"} {
          incr cuts
        } elseif {$layer eq "M9"} {
          foreach obstruction $m9_obstructions {
            lassign $obstruction x0 y0 x1 y1
            if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
              incr obstructed_vias
              break
            }
          }
          foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
              incr vias
              dict set reached $strap 1
              break
            }
          }
        }
      }
    }
  }
  puts "$net_name: $vias vias of $cuts cuts from Pad to M9, on [dict size $reached] of [llength $straps] M9 straps"
  incr missed_straps [expr {[llength $straps] - [dict size $reached]}]
}
puts "supply vias over an M9 obstruction of the block: $obstructed_vias"

# Routing
set_routing_layers -signal [join $signal_layers -]
set congestion_file [file join $stage_dir congestion_markers.rpt]
# Global routing goes on past overflow, so that the detailed router names the nets that it could not finish.
global_route -congestion_report_file $congestion_file -verbose -allow_congestion
set drc_report [file normalize [file join $stage_dir drc.rpt]]
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -verbose 1
# Violations by net
set violations 0
set net_violations [dict create]
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      incr violations
      set sources {}
    } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {^bbox = (.*) on Layer (\S+)} $line -> bbox layer]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          dict lappend net_violations $name "$type on $layer at $bbox with [join $sources {, }]"
        }
      }
    }
  }
  close $handle
}
puts "router violations: $violations"

# Reach
# A net reaches a pin when one of its wire shapes on the pin's layer overlaps the pin, and the router left no
# violation on it.
proc wire_touches {wire box layer} {
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer
        && [$shape xMin] <= [$box xMax] && [$shape xMax] >= [$box xMin]
        && [$shape yMin] <= [$box yMax] && [$shape yMax] >= [$box yMin]} {
      return 1
    }
  }
  return 0
}
set reached 0
set unreached {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set bterm [lindex [$net getBTerms] 0]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unreached "[$net getName]: no wire"
  } elseif {![wire_touches $wire [$iterm getBBox] $layer]} {
    lappend unreached "[$net getName]: no wire on the block pin"
  } elseif {![wire_touches $wire [$bterm getBBox] $layer]} {
    lappend unreached "[$net getName]: no wire on the top port"
  } elseif {[dict exists $net_violations [$net getName]]} {
    lappend unreached "[$net getName]: [join [dict get $net_violations [$net getName]] {; }]"
  } else {
    incr reached
  }
}
puts "signal nets routed from top port to block pin: $reached of [llength $sample]"
foreach line $unreached {
  puts "not reached: $line"
}

write_db [file join $stage_dir handoff_top.odb]
write_def [file join $stage_dir handoff_top.def]

if {$missed_straps || $obstructed_vias || $violations || [llength $unreached]} {
  error "top not clean: $missed_straps M9 straps without a via, $obstructed_vias supply vias over an obstruction,\
    $violations router violations, [llength $unreached] signal nets not reached"
}
