# Worst setup and hold slack of each endpoint of the paths from the inputs and to the outputs, in OpenSTA's sta

set start [clock seconds]
suppress_msg 1212
set corner $::env(PORT_CORNER)
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_TOP)
read_spef $::env(PORT_SPEF)

# Constraints: the signed-off ones as sign-off reads them behind the clock trees, or a hand-off file of one corner
if {$::env(PORT_SIGNED_OFF)} {
  set ::clock_tree_built 1
}
source $::env(PORT_SDC)

# Analysis as at sign-off
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set lines {}
foreach {kind side way ports} [list setup max -from [all_inputs -no_clocks] hold min -from [all_inputs -no_clocks] \
    setup max -to [all_outputs] hold min -to [all_outputs]] {
  set worst {}
  foreach end [find_timing_paths $way $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  set direction [expr {$way eq "-from" ? "from_inputs" : "to_outputs"}]
  dict for {pin slack} $worst {
    lappend lines [format "%s %s %s %.6f" $kind $direction $pin $slack]
  }
}

set seconds [expr {[clock seconds] - $start}]
set handle [open $::env(PORT_SLACKS) w]
puts $handle "# session $seconds s"
puts $handle [join $lines \n]
close $handle
puts "[file tail $::env(PORT_SLACKS)]: [llength $lines] endpoint slacks in $seconds s"
