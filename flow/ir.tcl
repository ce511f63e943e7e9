# Static drop of each supply rail of the routed jacksmelt_cfu at TT, fed at the bump points of the grid

set stage route
source [file join $::env(LAYOUT_DIR) setup.tcl]

read_stage_corners route {TT}
read_spef [file join $stage_dir $top.spef]
read_sdc $::env(LAYOUT_SDC)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Layer resistance
# The platform gives M8 and M9 no resistance, which stops the analysis. They get the values of
# the kit's extraction rules.
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0

# Macro power, as the specification counts it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] * 1e-3}] -corner TT
  }
}

# Supply at TT from the Liberty of the corner, the first file that states it
foreach lib $::env(LAYOUT_LIBS_TT) {
  if {[file extension $lib] ne ".lib"} {
    continue
  }
  set handle [open $lib]
  set found [regexp {nom_voltage\s*:\s*([0-9.]+)} [read $handle] -> supply]
  close $handle
  if {$found} {
    break
  }
}

# Limit from the locked limits
set handle [open $::env(LAYOUT_LIMITS)]
regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $handle] -> limit
close $handle

# Feed points: each rail's points on its M9 straps under its bumps, as sign-off reads them
set handle [open $::env(LAYOUT_SOURCES)]
set text [read $handle]
close $handle

set lines [list [format "Static drop at TT, %.2f V, fed at the bump points; limit %s%% of the supply" $supply $limit]]
set failed 0
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\\]\\s*\n" "$text\n" -> points]} {
    error "no feed points of $net in $::env(LAYOUT_SOURCES)"
  }
  set level [expr {$net eq "VDD" ? $supply : 0.0}]
  set source_file [file join $stage_dir ir_sources_$net.txt]
  set handle [open $source_file w]
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $handle "$x, $y, $feed_size, $level"
  }
  close $handle

  set voltage_file [file join $stage_dir ir_$net.csv]
  analyze_power_grid -net $net -corner TT -vsrc $source_file -voltage_file $voltage_file

  # Worst pin voltage: lowest on VDD, highest on VSS
  set handle [open $voltage_file]
  gets $handle
  set worst $level
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {$voltage eq "" || ![string is double -strict $voltage]} {
      continue
    }
    set worst [expr {$net eq "VDD" ? min($worst, $voltage) : max($worst, $voltage)}]
  }
  close $handle
  set drop [expr {abs($level - $worst)}]
  set percent [expr {100.0 * $drop / $supply}]
  set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
  if {$percent > $limit} {
    set failed 1
  }
  lappend lines [format "%-4s worst drop %6.2f mV, %5.2f%% of the supply: %s" $net [expr {$drop * 1e3}] $percent $verdict]
}

set handle [open [file join $stage_dir ir.rpt] w]
puts $handle [join $lines \n]
close $handle
exit $failed
