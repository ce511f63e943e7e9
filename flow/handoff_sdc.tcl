# Clock references of the signed-off port delays at one corner, for the hand-off constraints (run in OpenSTA's sta)
# The router's own timer picks another register near the mean and reads its clock a few ps apart from OpenSTA, so
# the references are taken in the timer that sign-off runs, on the hand-off netlist and SPEF.

set start [clock seconds]
suppress_msg 1212
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(LAYOUT_LIBS_$corner) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# Signed-off constraints, read as sign-off reads them behind the clock trees
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)

# Reference pin of each clock, as the timer holds the constraints
set written [file join [file dirname $::env(HANDOFF_ARRIVALS)] [file rootname [file tail $::env(HANDOFF_ARRIVALS)]]_read.sdc]
write_sdc -digits 6 -no_timestamp $written
set references {}
set handle [open $written]
while {[gets $handle line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    error "port delay without a clock: $line"
  }
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    error "port delay on $clock without a reference pin: $line"
  }
  dict set references $clock $pin 1
}
close $handle
if {![dict size $references]} {
  error "no port delay with a reference pin in $::env(HANDOFF_MODE_SDC)"
}

# Early and late arrival of the rising clock at each reference pin
set handle [open $::env(HANDOFF_ARRIVALS) w]
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "$clock has [dict size $pins] reference pins: [dict keys $pins]"
  }
  set pin [lindex [dict keys $pins] 0]
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin: $text"
  }
  puts $handle [format "clock %s reference %s early %.6f late %.6f" $clock $pin \
    [expr {$early - $rise}] [expr {$late - $rise}]]
}
close $handle
puts "[file tail $::env(HANDOFF_ARRIVALS)]: [dict size $references] clocks in [expr {[clock seconds] - $start}] s"
