# Scan chains stitched by location, after the first global placement
#
# A chain never mixes clk and hclk flops: the last chain takes the hclk flops and the others share the clk flops.
# The flops of a clock are cut into strips of equal count from west to east, one strip a chain, and each chain runs
# north to south down the west half of its strip and back up the east half, so that both of its ends lie near the
# scan pins on the north edge. Strips go to the scan_in pins in the order of the pins' x positions. Every scan flop
# drives the next one's SI from its QN, so a chain inverts at every stage, and the last QN drives scan_out through
# a buffer.

set block [ord::get_db_block]
set db [ord::get_db]

if {![info exists ::scan_chain_file]} {
  set ::scan_chain_file build/place/scan_chains.txt
}

# Clock port and edge that reach a clock pin, through clock gates, buffers and inverters
proc scan_clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master_name -> kind]} {
      set iterm [$inst findITerm A]
      if {[string match *INV $kind]} {
        set inverted [expr {!$inverted}]
      }
    } else {
      return {}
    }
  }
  return {}
}

# A net whose loads are all gone goes with the tie cell or buffer that drove it
proc scan_remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] > 1 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [$inst getFirstInput]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  if {[lindex $root 1]} {
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  set clock [lindex $root 0]
  if {$clock ni {clk hclk} || $edge ne "rise"} {
    error "scan_stitch: [$inst getName] is clocked by '$clock' on its $edge edge; chains take rising clk or hclk only"
  }
  dict lappend flops $clock [list {*}[scan_centre $inst] $inst]
}

# Chains and their ports: clk chains in the order of their scan_in pins from west to east (unplaced pins keep the
# index order), and the last chain for hclk
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count < 2} {
  error "scan_stitch: $chain_count scan_in ports; one chain for hclk and at least one for clk are needed"
}
set pins {}
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  set x $chain
  foreach pin [[$block findBTerm "scan_in\[$chain\]"] getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  lappend pins [list $x $chain]
}
set chains_of [dict create clk [lmap pin [lsort -integer -index 0 $pins] {lindex $pin 1}] hclk [expr {$chain_count - 1}]]

set report [open $::scan_chain_file w]
puts $report "# chain clock position instance"

foreach clock {clk hclk} {
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set chains [dict get $chains_of $clock]
  set strips [llength $chains]
  set total [llength $members]
  if {$total < $strips} {
    error "scan_stitch: $total $clock flops for $strips chains"
  }
  puts [format "scan_stitch: %d %s flops in %d chains, %.0f a chain" $total $clock $strips [expr {double($total) / $strips}]]

  for {set strip 0} {$strip < $strips} {incr strip} {
    set chain [lindex $chains $strip]
    set first [expr {$strip * $total / $strips}]
    set last [expr {($strip + 1) * $total / $strips - 1}]
    set cells [lrange $members $first $last]

    # Down the west half, up the east half
    set half [expr {[llength $cells] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $cells 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 1 [lrange $cells $half end]]
    set order [concat $west $east]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach cell $order {
      set inst [lindex $cell 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
        [$inst findITerm QN] connect $previous
      }
      puts $report "$chain $clock $position [$inst getName]"
      incr position
    }

    # scan_out: the RTL ties it low, through a buffer or straight from a tie cell. The buffer, or a new one in place
    # of the tie cell, now takes the last QN.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
    } else {
      if {$driver ne "NULL"} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
      $buffer setLocation {*}[[lindex $order end 2] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $out_net
      set input [$buffer findITerm A]
    }
    set tie_net [$input getNet]
    if {$tie_net ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    scan_remove_dead $tie_net

    puts "scan_stitch: chain $chain, $clock, [llength $order] flops"
  }
}
close $report
