set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)
set summary $reports/5_trim.txt

# VT TRIM ON THE ROUTED ECO
# The ECO stage routes every net again after its hold repair, and the new
# wires can take a hold path past its margin: on run r22 one input path,
# m_axi_rdata[248] to u_front.u_reader.beat_data[248]_reg/D, missed hold at
# FF by 0.32 ps in sign-off after a 5 ps repair margin. Here each logic cell
# of the low-threshold flavour on a path with less than the hold margin
# below is swapped for its regular-threshold twin, which has the same size
# and pin shapes, so that no cell moves and no wire changes. A swap stays
# only where the setup slack through the cell at SS keeps the setup margin.

# The scan release and the slack table are the ECO stage's own procedures,
# read from flow/eco.tcl, so that both stages judge with the same
# constraints.
proc read_proc {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\nproc $name " $text]
  if {$start < 0} {
    error "trim: no procedure $name in $file"
  }
  set definition ""
  foreach line [split [string range $text [expr {$start + 1}] end] \n] {
    append definition $line \n
    if {[info complete $definition]} {
      break
    }
  }
  uplevel #0 $definition
}
foreach name {release_scan slack_table} {
  read_proc flow/eco.tcl $name
}

set sdc_file $::env(SDC_FILE)
set ::env(SDC_FILE) /dev/null

read_db $build/5_eco.odb
source flow/corners.tcl
set block [ord::get_db_block]
set file [open $summary w]
close $file
# The wires are not extracted here: extraction rewrites the encoding of the
# wires in the database, which is written below, and the rewritten wires
# lose their patches (the GDS reader then warns of short path segments).
# The ECO's report step extracted this same database into 5_eco.spef with
# the same rules.
proc wire_entries {block} {
  set entries 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      incr entries [$wire length]
    }
  }
  return $entries
}
set entries_before [wire_entries $block]
foreach corner {slow fast} {
  read_spef -corner $corner $objects/5_eco.spef
}
read_sdc $sdc_file
release_scan
slack_table "routed ECO, func and shift"

set hold_margin 2.0
set setup_margin 5.0
# The setup pass works on every path below this slack at SS, so that the
# paths it leaves keep a little margin for sign-off.
set setup_target 3.0
set tag_low "_ASAP7_75t_L"
set tag_regular "_ASAP7_75t_R"

proc pin_shapes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend boxes [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc same_shapes {low regular} {
  if {[$low getWidth] != [$regular getWidth] || [$low getHeight] != [$regular getHeight]} {
    return 0
  }
  foreach mterm [$low getMTerms] {
    set twin [$regular findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    if {[lsort [pin_shapes $mterm]] ne [lsort [pin_shapes $twin]]} {
      return 0
    }
  }
  return 1
}

proc setup_slack_through {pin} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -through $pin] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

set swapped {}
set refused {}
for {set round 0} {$round < 5} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $paths]} {
    break
  }
  # The cells are collected before any swap, since a swap updates the
  # timing and leaves the paths found before it stale.
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      set low [get_property $cell ref_name]
      # Registers, latches and clock gates keep their flavour.
      if {![string match *$tag_low $low] || [dict exists $swapped $name] || [dict exists $refused $name]
          || [dict exists $candidates $name] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $low]} {
        continue
      }
      dict set candidates $name [list $low [get_full_name $pin]]
    }
  }
  set changed 0
  dict for {name candidate} $candidates {
    lassign $candidate low pin_name
    set pin [get_pins $pin_name]
    set master [[ord::get_db] findMaster $low]
    set regular [string range $low 0 end-[string length $tag_low]]$tag_regular
    set twin [[ord::get_db] findMaster $regular]
    if {$twin eq "NULL" || ![same_shapes $master $twin]} {
      dict set refused $name "no twin of the same shapes"
      continue
    }
    # Each corner has its own library, so the first cell of the name is
    # taken; the other corners follow it by name.
    set before [setup_slack_through $pin]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$regular] 0]
    set after [setup_slack_through $pin]
    if {$after < $setup_margin && $after < $before} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$low] 0]
      dict set refused $name [format "setup through it would fall from %.2f to %.2f ps" $before $after]
      continue
    }
    dict set swapped $name [list $low $regular $before $after]
    incr changed
  }
  if {!$changed} {
    break
  }
}

# SETUP
# Where the ECO's setup repair stopped short of zero at SS, each
# regular-threshold cell on the failing path becomes its low-threshold twin
# of the same size and pin shapes. A swap stays only where it gains setup
# and hold through the cell keeps the hold margin at every corner. Cells
# that the hold trim above changed are left as they are.
# The launching register is a candidate too: on run r33's ECO database the
# last failing path, g_group[3].product[1][4]_reg to group_sum[18]_reg, held
# only low-threshold logic and missed on clock skew (run r34). A register
# also captures, so its swap stays only where setup at its own data pins
# at SS does not fall below zero and hold there keeps the hold margin.
proc hold_slack_through {pin} {
  set path [lindex [find_timing_paths -path_delay min -through $pin] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# Worst setup slack at SS and worst hold slack at any corner of the paths
# that end at a register's data pins (D and SI).
proc register_input_slacks {cell} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[lsearch -exact {D SI} [get_property $pin lib_pin_name]] < 0} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
    if {$path ne ""} {
      set setup [expr {min($setup, [get_property $path slack])}]
    }
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$path ne ""} {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
  }
  return [list $setup $hold]
}

set sped {}
for {set round 0} {$round < 5} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_target]
  if {![llength $paths]} {
    break
  }
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      set regular [get_property $cell ref_name]
      if {![string match *$tag_regular $regular] || [dict exists $swapped $name] || [dict exists $sped $name]
          || [dict exists $refused $name] || [dict exists $candidates $name] || [regexp {^(DHL|DLL|ICG|TIE)} $regular]} {
        continue
      }
      dict set candidates $name [list $regular [get_full_name $pin]]
    }
  }
  set changed 0
  dict for {name candidate} $candidates {
    lassign $candidate regular pin_name
    set pin [get_pins $pin_name]
    set master [[ord::get_db] findMaster $regular]
    set low [string range $regular 0 end-[string length $tag_regular]]$tag_low
    set twin [[ord::get_db] findMaster $low]
    if {$twin eq "NULL" || ![same_shapes $twin $master]} {
      dict set refused $name "no twin of the same shapes"
      continue
    }
    set register [regexp {^(DFF|SDF)} $regular]
    if {$register} {
      lassign [register_input_slacks [get_cells $name]] input_setup_before input_hold_before
    }
    set before [setup_slack_through $pin]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$low] 0]
    set after [setup_slack_through $pin]
    set hold [hold_slack_through $pin]
    set inputs_kept 1
    if {$register} {
      lassign [register_input_slacks [get_cells $name]] input_setup input_hold
      if {($input_setup < 0.0 && $input_setup < $input_setup_before)
          || ($input_hold < $hold_margin && $input_hold < $input_hold_before)} {
        set inputs_kept 0
      }
    }
    if {$after <= $before || $hold < $hold_margin || !$inputs_kept} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$regular] 0]
      set reason [format "setup through it %.2f to %.2f ps, hold %.2f ps" $before $after $hold]
      if {$register} {
        append reason [format ", at its data pins setup %.2f to %.2f ps and hold %.2f to %.2f ps" \
          $input_setup_before $input_setup $input_hold_before $input_hold]
      }
      dict set refused $name $reason
      continue
    }
    dict set sped $name [list $regular $low $before $after]
    incr changed
  }
  if {!$changed} {
    break
  }
}

set file [open $summary a]
foreach {name swap} $sped {
  lassign $swap regular low before after
  set line [format "sped up %s: %s to %s, setup through it %.2f to %.2f ps at SS" $name $regular $low $before $after]
  puts $line
  puts $file $line
}
puts $file "cells sped up: [dict size $sped]"
foreach {name swap} $swapped {
  lassign $swap low regular before after
  set line [format "swapped %s: %s to %s, setup through it %.2f to %.2f ps at SS" $name $low $regular $before $after]
  puts $line
  puts $file $line
}
foreach {name reason} $refused {
  set line "not swapped $name: $reason"
  puts $line
  puts $file $line
}
puts $file "cells swapped: [dict size $swapped]"
close $file
slack_table "Vt trimmed, func and shift"

# No cell moved and no wire changed.
check_placement -verbose
set entries_after [wire_entries $block]
if {$entries_after != $entries_before} {
  error "trim: the signal wires changed, $entries_before entries before and $entries_after after"
}
report_design_area
write_db $build/5_trim.odb
