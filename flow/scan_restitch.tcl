# Scan chains put in order of the clock tree's leaves, after the tree is built
#
# Every chain keeps its flops, its ports and its place on the die, but the flops that hang on one leaf net of the
# tree become neighbours in the chain: the leaves follow one another in the order in which the placed chain first
# passed them, and the flops of a leaf keep their placed order. A shift from one flop to the next then sees the skew
# between two leaves only where the chain changes leaf, which saves most of the hold buffers on the scan inputs.
# Buffers that the placement repair left on a scan connection alone are removed, and the new order is written to
# the chain list.

set block [ord::get_db_block]

# Placed chains
set chains {}
set clock_of {}
set handle [open $::scan_chains_placed]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain clock position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_restitch: chain $chain flop $name is not in the design"
  }
  dict set clock_of $chain $clock
  dict lappend chains $chain $inst
}
close $handle

# Drivers that fed scan inputs alone, through buffers and inverters
proc scan_remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [$inst getFirstInput]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set report [open $::scan_chains_ordered w]
puts $report "# chain clock position instance"
set leaf_changes 0
foreach chain [lsort -integer [dict keys $chains]] {
  set clock [dict get $clock_of $chain]
  set flops [dict get $chains $chain]

  # Leaves in the order the placed chain first reaches them
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set order {}
  dict for {leaf members} $leaves {
    lappend order {*}$members
  }
  incr leaf_changes [expr {[dict size $leaves] - 1}]

  # Scan inputs on the new predecessors
  # A chain starts behind its scan_in port's own buffer, so the port keeps exactly that one load.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port_loads [$previous getITerms]
  if {[llength $port_loads] == 1 && [is_port_buffer [lindex $port_loads 0]]} {
    set previous [[[[lindex $port_loads 0] getInst] getFirstOutput] getNet]
  }
  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      scan_remove_unloaded $old
    }
    set previous [[$inst findITerm QN] getNet]
    puts $report "$chain $clock $position [$inst getName]"
    incr position
  }

  # scan_out buffer on the last flop
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer [[$out_net getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set old [$input getNet]
  if {$old ne $previous} {
    $input disconnect
    $input connect $previous
    scan_remove_unloaded $old
  }
}
close $report
puts "scan_restitch: [dict size $chains] chains in leaf order, $leaf_changes changes of leaf along them"
