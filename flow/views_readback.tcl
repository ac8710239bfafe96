set check $::env(READBACK_CHECK)
set view $::env(READBACK_FILE)

set counts {}
set file [open $::env(VIEW_COUNTS)]
foreach {name value} [read $file] {
  dict set counts $name $value
}
close $file
set ports [expr {[dict get $counts signal_ports] + [dict get $counts supply_ports]}]

# The kit's SIMPLE libraries carry timing groups on output ports, which the
# reader reports and ignores. Nothing else is suppressed.
suppress_message STA 1212

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "readback: [file tail $::view]: [uplevel 1 [list subst $message]]"
  }
}

proc link_netlist {netlist} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $::env(DESIGN_TOP)
}

# LEF ABSTRACT
if {$check eq "lef"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEFS) {
    read_lef $lef
  }
  read_lef $view
  set master [[ord::get_db] findMaster $::env(DESIGN_TOP)]
  expect {$master ne "NULL"} "no macro $::env(DESIGN_TOP)"
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  expect {[$master getType] eq "BLOCK"} "class [$master getType], expected BLOCK"
  expect {abs($width - [dict get $counts die_width_um]) < 0.001 && abs($height - [dict get $counts die_height_um]) < 0.001} \
    {size $width x $height um, the die is [dict get $counts die_width_um] x [dict get $counts die_height_um] um}
  set pins [llength [$master getMTerms]]
  expect {$pins == $ports} {$pins pins for $ports ports}
  set bare {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
      lappend bare [$mterm getName]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    }
  }
  expect {[llength $bare] == 0} {[llength $bare] pins without a shape ([lrange $bare 0 4])}
  expect {[llength $supplies] == [dict get $counts supply_ports]} {supply pins [lsort $supplies]}
  puts "readback: [file tail $view] reads: macro $::env(DESIGN_TOP) $width x $height um, $pins pins, supplies [lsort $supplies]"
  exit
}

# LIBERTY
# The model is read after the kit's libraries of its corner, as a chip-level
# timer would read it.
if {$check eq "liberty"} {
  foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
  }
  read_liberty $view
  set library $::env(READBACK_LIBRARY)
  set cell [get_lib_cells -quiet $library/$::env(DESIGN_TOP)]
  expect {[llength $cell] == 1} "no cell $::env(DESIGN_TOP) in library $library"
  set pins 0
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      incr pins
    }
  }
  expect {$pins == $ports} {$pins pins for $ports ports}
  foreach clock {clk ctl_clk} {
    expect {[llength [get_lib_pins -quiet $library/$::env(DESIGN_TOP)/$clock]] == 1} "no clock pin $clock"
  }
  puts "readback: [file tail $view] reads: library $library, cell $::env(DESIGN_TOP), $pins pins"
  exit
}

# NETLIST
# Every master must come from a LEF and have a Liberty cell, the SRAMs
# included.
if {$check eq "netlist"} {
  link_netlist $view
  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  expect {$instances == [dict get $counts logic_instances]} {$instances instances, the layout has [dict get $counts logic_instances]}
  set masters {}
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  set untimed {}
  dict for {name count} $masters {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      lappend untimed $name
    }
  }
  expect {[llength $untimed] == 0} {masters without a Liberty cell: $untimed}
  set macros {}
  foreach name $::env(MACRO_NAMES) {
    lappend macros "$name [expr {[dict exists $masters $name] ? [dict get $masters $name] : 0}]"
  }
  puts "readback: [file tail $view] reads: $instances instances of [dict size $masters] masters, macros: [join $macros {, }]"
  exit
}

# PARASITICS
# A driver may stay unannotated only when its net has no load, as on the
# unread address bits of the register slave.
if {$check eq "parasitics"} {
  link_netlist $::env(READBACK_NETLIST)
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $view] 1]
  sta::set_path_divider $divider
  read_spef $view
  sta::set_path_divider /
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  expect {[regexp {Found (\d+) unannotated drivers} $report -> unannotated]} "no annotation report"
  expect {[regexp {Found (\d+) partially unannotated drivers} $report -> partial]} "no annotation report"
  expect {$partial == 0} "$partial drivers are partially annotated"
  set loaded {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {[string match "Found *" $name] || $name eq ""} {
      continue
    }
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    set loads 0
    if {[llength $net]} {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      lappend loaded $name
    }
  }
  expect {[llength $loaded] == 0} {[llength $loaded] loaded nets without parasitics ([lrange $loaded 0 4])}
  puts "readback: [file tail $view] reads: divider '$divider', $unannotated drivers without a load and without parasitics, none loaded"
  exit
}

# CONSTRAINTS
if {$check eq "constraints"} {
  link_netlist $::env(READBACK_NETLIST)
  read_sdc $view
  set periods {}
  foreach clock {clk ctl_clk} {
    set found [get_clocks -quiet $clock]
    expect {[llength $found] == 1} "no clock $clock"
    lappend periods "$clock [format %g [get_property $found period]]"
  }
  puts "readback: [file tail $view] reads: clocks [join $periods {, }]"
  exit
}

error "readback: unknown check '$check'"
