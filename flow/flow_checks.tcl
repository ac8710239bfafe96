set database $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set layout [expr {[file extension $database] eq ".odb"}]
set failures {}
set findings {}
set skipped {}

proc fail {message} {
  lappend ::failures $message
  puts "CHECK FAIL: $message"
}

proc pass {message} {
  lappend ::findings $message
  puts "CHECK PASS: $message"
}

# DESIGN
if {$layout} {
  read_db $database
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
if {!$layout} {
  read_verilog $database
  link_design $::env(DESIGN_TOP)
}

# CONSTRAINTS THAT MATCH NOTHING
# OpenSTA only warns about a name that matches nothing, and a filter that
# removes every match passes silently. Both are counted as failures here.
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched "STA-$id $message"
  }
  ::sta::sta_warn_unchecked $id $message
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::${command}_unchecked
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [list ::COMMAND_unchecked {*}$args]]
    if {![llength $result] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args matches nothing"
    }
    return $result
  }]
}

set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::${command}_unchecked ::$command
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn

if {[llength $unmatched]} {
  foreach item $unmatched {
    puts "  $item"
  }
  fail "$mode: [llength $unmatched] constraint objects in $::env(SDC_FILE) match nothing"
} else {
  pass "$mode: every object named in $::env(SDC_FILE) exists"
}

# UNCONSTRAINED ENDPOINTS
# OpenSTA passes no clock through an ICG whose SE is held at 1, which would
# leave every gated flop unclocked in shift. In this session only, the case
# analysis moves from the scan_en port to the scan flops' SE pins, and the
# port gets a zero input delay so that the gates' own SE checks stay timed.
# The gates are transparent in shift, so the flops see the same clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0.0 -clock clk [get_ports scan_en]
  set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
  }
  puts "shift: scan_en held at [llength $scan_enables] scan flop SE pins, clock gates left open"
}

# check_setup returns 1 when it found nothing.
set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -no_output_delay -loops -generated_clocks]
if {!$clean} {
  fail "$mode: check_setup reports unconstrained endpoints, unclocked registers, ports without delays or loops"
} else {
  pass "$mode: check_setup is clean"
}

report_tns
report_wns
report_worst_slack -min

# MACROS
if {$layout} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal 0
  if {![llength $macros]} {
    fail "no macro found in $database"
    incr illegal
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      puts "  $name is $status, not fixed"
      incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "  $name lies outside the core"
      incr illegal
    }
    set x [$box xMin]
    set y [$box yMin]
    if {$x % $grid || $y % $grid} {
      puts "  $name at ($x, $y) is off the manufacturing grid"
      incr illegal
    }
    if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
      puts "  $name at ($x, $y) is off the placement grid"
      incr illegal
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "  [$first getName] overlaps [$second getName]"
        incr illegal
      }
    }
  }
  if {$illegal} {
    fail "$illegal macro placement faults"
  } else {
    pass "[llength $macros] macros fixed, inside the core, on both grids and apart"
  }
} else {
  lappend skipped "macros and supplies, since $database holds no layout"
  puts "CHECK NOT RUN: macros and supplies (no layout in $database)"
}

# SUPPLIES
if {$layout} {
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$unconnected < 20} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    fail "$unconnected supply pins are not connected to a supply net"
  } else {
    pass "every supply pin is on a supply net"
  }

  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      fail "supply net $supply is missing"
      continue
    }
    if {![llength [$net getBTerms]]} {
      fail "supply net $supply has no block pin"
    }
    # Standard cells are not legalized yet, so their rail pins are judged by
    # net above and the grid check covers the straps and the fixed macros.
    if {[catch {check_power_grid -net $supply -floorplanning -error_file $::env(REPORTS_DIR)/grid_$supply.rpt} result]} {
      fail "check_power_grid finds $supply unconnected: $result"
    } else {
      pass "$supply grid and macro supply pins reach the block pins"
    }
  }
}

# RESULT
set report [open $::env(CHECK_REPORT) w]
foreach line $findings {
  puts $report "PASS $line"
}
foreach line $skipped {
  puts $report "NOT RUN $line"
}
foreach line $failures {
  puts $report "FAIL $line"
}
close $report
if {[llength $failures]} {
  puts "CHECKS FAILED: [llength $failures]"
  exit 1
}
puts "CHECKS PASSED"
