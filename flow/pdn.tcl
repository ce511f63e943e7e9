# Taps and power grid of jacksmelt_cfu

set stage pdn
source [file join $::env(LAYOUT_DIR) setup.tcl]

read_stage pins
set block [ord::get_db_block]
set die [$block getDieArea]
set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_row_piece

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Bumps
# VDD bumps lie on a 50 um lattice centred on the block and shifted a quarter pitch down and
# west, VSS bumps on the same lattice shifted a quarter pitch up and east.
set centre_x [expr {$die_urx / 2}]
set centre_y [expr {$die_ury / 2}]
proc bumps {x0 y0} {
  set list {}
  set first_x [expr {$x0 - ceil($x0 / $::bump_pitch) * $::bump_pitch}]
  set first_y [expr {$y0 - ceil($y0 / $::bump_pitch) * $::bump_pitch}]
  for {set x $first_x} {$x < $::die_urx} {set x [expr {$x + $::bump_pitch}]} {
    for {set y $first_y} {$y < $::die_ury} {set y [expr {$y + $::bump_pitch}]} {
      if {$x > 0 && $y > 0} {
        lappend list [list $x $y]
      }
    }
  }
  return $list
}
set quarter [expr {$bump_pitch / 4}]
set bumps_of(VDD) [bumps [expr {$centre_x - $quarter}] [expr {$centre_y - $quarter}]]
set bumps_of(VSS) [bumps [expr {$centre_x + $quarter}] [expr {$centre_y + $quarter}]]

# Mesh under the bumps
# M8 and M9 straps of each net repeat every 5 um, so three or four straps of a net run under each
# 16 um bump. The M9 pattern starts on the
# first VDD bump. Strap offsets are centre lines from the core's corner.
proc mesh_offset {bump_centre} {
  set offset [expr {fmod($bump_centre - $::core_margin, $::mesh_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $::mesh_pitch}]
  }
  return $offset
}
set vdd_bump [lindex $bumps_of(VDD) 0]
set m9_offset [mesh_offset [lindex $vdd_bump 0]]
set m8_offset [mesh_offset [lindex $vdd_bump 1]]

# M6 straps run in gaps between M8 straps. pdngen can't stack vias from M6 to M9 through the
# wide M8 straps, so the M5 straps climb to M8 instead, where they cross.
set m6_offset [expr {$m8_offset + $mesh_pitch / 4}]

define_pdn_grid -name core -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# Macros
# The fakerams carry VDD and VSS as M4 stripes across their full width. Their own M5 straps
# start clear of the pin edge and meet every stripe, the core's M6 straps and the M8 mesh.
define_pdn_grid -name macros -macro -cells [list $tag_master $bank_master] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows

# The 64x28 entry macros draw 5 mW on 88 um2 through M4 stripes 0.096 um wide, so their own
# M5 straps stand closer and wider than the others'.
define_pdn_grid -name entries -macro -cells $entry_master -grid_over_boundary
add_pdn_stripe -grid entries -layer M5 -width $entry_m5_width -pitch $entry_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid entries -layers {M4 M5}
add_pdn_connect -grid entries -layers {M5 M6}
add_pdn_connect -grid entries -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows

pdngen

# M6 height
# The deck allows M6 shapes at most 0.64 um tall. The stacks from M5 to M8 would give M6 a
# pad as tall as the M8 strap, so they keep to a few rows of cuts, and this checks the result.
set tallest 0.0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach shape $shapes {
        if {[[$shape getTechLayer] getName] eq "M6"} {
          set tallest [expr {max($tallest, [um [expr {[$shape yMax] - [$shape yMin]}]])}]
        }
      }
    }
  }
}
if {$tallest > $m6_max_height} {
  error "supply shapes on M6 up to $tallest um tall, the limit is $m6_max_height um"
}
puts "tallest M6 supply shape $tallest um"

# Feed points
# Each rail is fed at points on its M9 straps under its bumps, three along each strap.
set sources {}
foreach net {VDD VSS} {
  set points {}
  set wire [[$block findNet $net] getSWires]
  foreach swire $wire {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      foreach bump $bumps_of($net) {
        lassign $bump bump_x bump_y
        if {abs($x - $bump_x) > $bump_size / 2} {
          continue
        }
        foreach dy {-6 0 6} {
          set y [expr {$bump_y + $dy}]
          if {$y > [um [$box yMin]] && $y < [um [$box yMax]]} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M9 strap of $net lies under a bump"
  }
  lappend sources "sources.$net = \[[join $points {, }]\]"
  puts "$net: [llength $bumps_of($net)] bumps, [llength $points] feed points"
}
set handle [open [file join $stage_dir power_sources.toml] w]
puts $handle "\[power\]"
puts $handle [join $sources \n]
close $handle

write_stage
