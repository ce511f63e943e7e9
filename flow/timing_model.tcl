# Liberty model of a routed jacksmelt_cfu in one mode at one corner, on its extracted parasitics

set stage [file join handoff $::env(HANDOFF_DATABASE)]
source [file join $::env(LAYOUT_DIR) setup.tcl]

set mode $::env(HANDOFF_MODE)

# One corner a session: with SS and FF loaded together, the FF model took the SS minimum period of both clocks.
set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)
read_corner_views [list $corner]

# Port delays count from the registers' mean clock arrival, so the constraints are read again behind the parasitics.
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Hold from the inputs reads lower here than at sign-off, since the ports have no driver.
proc worst_hold {args} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -corner $::corner {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
puts [format "%s %s %s: setup WNS %.1f ps, hold WNS %.1f ps between registers, %.1f ps from the inputs" \
  $::env(HANDOFF_DATABASE) $mode $corner [worst_slack -max -corner $corner] \
  [worst_hold -from [all_registers] -to [all_registers]] [worst_hold -from [all_inputs]]]

set library ${top}_${mode}_$corner
write_timing_model -corner $corner -library_name $library [file join $stage_dir $library.lib]
