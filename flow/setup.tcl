# Kit, settings and helpers shared by the layout stages

source [file join $::env(LAYOUT_DIR) settings.tcl]

set stage_dir [file join $::env(LAYOUT_BUILD) $stage]
file mkdir $stage_dir

proc read_kit_views {with_lef} {
  if {$with_lef} {
    foreach lef $::env(LAYOUT_LEFS) {
      read_lef $lef
    }
  }
  foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
  }

  # Fractional-drive cells stay out of every repair, as in the kit's own flow, and so do the
  # thresholds that synthesis left out.
  set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*} $::env(LAYOUT_DONT_USE)]
}

proc read_stage {name} {
  read_db [file join $::env(LAYOUT_BUILD) $name $::top.odb]
  read_kit_views 0
}

# Liberty of several corners (SS, TT, FF), each in its own timing corner
proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LAYOUT_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*} $::env(LAYOUT_DONT_USE)]
}

proc read_stage_corners {name corners} {
  read_db [file join $::env(LAYOUT_BUILD) $name $::top.odb]
  read_corner_views $corners
}

proc write_stage {} {
  write_db [file join $::stage_dir $::top.odb]
  write_def [file join $::stage_dir $::top.def]
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macros by master and wrapper index
# Flat netlists keep the wrapper path in the instance name, with its brackets escaped.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp $pattern [$inst getName] -> index]} {
      if {![string is integer -strict $index]} {
        set index 0
      }
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  set expected 0
  foreach entry [lsort -integer -index 0 $found] {
    if {[lindex $entry 0] != $expected} {
      error "macros of $master matching $pattern: index $expected missing"
    }
    lappend ordered [lindex $entry 1]
    incr expected
  }
  return $ordered
}

proc find_macros {} {
  return [dict create \
    tags [macros_of $::tag_master {(u_tag)}] \
    banks [macros_of $::bank_master {g_bank\\?\[(\d+)\\?\]}] \
    offsets [macros_of $::offset_master {g_offset\\?\[(\d+)\\?\]}] \
    entries [macros_of $::entry_master {g_entry\\?\[(\d+)\\?\]}]]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Port buffers
# An input port must drive exactly one buffer and nothing else, and an output port must be driven
# by a buffer that drives nothing else. Inputs that drive nothing pass. Clock inputs are left out
# until the tree's root buffer stands on them.
proc is_port_buffer {iterm} {
  return [string match $::port_buffer_pattern [[[$iterm getInst] getMaster] getName]]
}

proc ports_without_buffer {with_clocks} {
  set failing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {!$with_clocks && [$net getSigType] eq "CLOCK"} {
      continue
    }
    set iterms [$net getITerms]
    set direction [$bterm getIoType]
    if {$direction eq "INPUT"} {
      if {[llength $iterms] == 0} {
        continue
      }
      set ok [expr {[llength $iterms] == 1 && [is_port_buffer [lindex $iterms 0]]}]
    } elseif {$direction eq "OUTPUT"} {
      set ok [expr {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] \
        && [is_port_buffer [lindex $iterms 0]]}]
    } else {
      set ok 0
    }
    if {!$ok} {
      set loads {}
      foreach iterm $iterms {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
      }
      lappend failing [list [$bterm getName] [string tolower $direction] $loads]
    }
  }
  return $failing
}

proc check_port_buffers {with_clocks} {
  set failing [ports_without_buffer $with_clocks]
  foreach port $failing {
    lassign $port name direction cells
    puts "port without buffer: $name ($direction) on [join $cells {, }]"
  }
  if {[llength $failing] > 0} {
    error "[llength $failing] ports without a buffer of their own"
  }
  puts "port buffers: every port has a buffer of its own"
}
