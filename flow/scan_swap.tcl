# Scan flops in place of the plain flops, after the floorplan and before the power grid
#
# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive, with its scan enable on scan_en. Both cells
# have only the inverted output, so the flop keeps its QN net and nothing else changes. The scan inputs stay open
# until scan_stitch.tcl chains the flops by location. The first stages of the synchronizers stay plain flops,
# and so do the reset synchronizer's flops, whose asynchronous clear has no scan twin.

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer first stages, by instance name
if {![info exists ::scan_plain_patterns]} {
  set ::scan_plain_patterns {*sync.stage1$*}
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

set swapped 0
set kept_plain {}
set unswappable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
    if {[string match DFF* $master_name]} {
      lappend unswappable "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $::scan_plain_patterns {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    lappend kept_plain $name
    continue
  }

  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin SDF${edge}x${drive}_ASAP7_75t_${flavor} for $name"
  }

  # New cell beside the old, same nets, then the old one goes and the new one takes its name
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  $scan_inst setLocation {*}[$inst getLocation]
  $scan_inst setOrient [$inst getOrient]
  $scan_inst setPlacementStatus [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops now scan flops, [llength $kept_plain] synchronizer first stages left plain"
foreach name $kept_plain {
  puts "scan_swap: plain $name"
}
foreach name $unswappable {
  puts "scan_swap: no scan twin, left plain: $name"
}
