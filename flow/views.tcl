set step $::env(VIEW_STEP)
set views $::env(VIEWS_DIR)

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc read_parasitics {spef} {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# Constraints of one mode with the tree built
proc read_constraints {mode} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_operating_conditions -analysis_type on_chip_variation
}

# LEF ABSTRACT AND COUNTS
if {$step eq "abstract"} {
  read_db $::env(FINAL_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  write_abstract_lef -bloat_occupied_layers $views/krh.lef

  # SUPPLY LAYERS
  # The SoC grid runs on M8 and M9 across the block, so the abstract keeps
  # only the block's own straps there, in place of the solid obstruction
  # that write_abstract_lef draws on every occupied layer. M9 straps that
  # are supply pins are left to the pins.
  set top_routing [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set units [$block getDbUnitsPerMicron]
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] <= $top_routing} {
          continue
        }
        set name [$layer getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set covered 0
        if {[dict exists $pin_boxes $name]} {
          foreach pin [dict get $pin_boxes $name] {
            lassign $pin x0 y0 x1 y1
            if {$x0 <= [lindex $rect 0] && $y0 <= [lindex $rect 1] && $x1 >= [lindex $rect 2] && $y1 >= [lindex $rect 3]} {
              set covered 1
              break
            }
          }
        }
        if {!$covered} {
          dict lappend straps $name $rect
        }
      }
    }
  }

  set file [open $views/krh.lef]
  set lines [split [read $file] "\n"]
  close $file
  set edited {}
  set section ""
  set skipping 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set section obs
    } elseif {$section eq "obs" && $words eq "END"} {
      dict for {name rects} $straps {
        lappend edited "    LAYER $name ;"
        foreach rect $rects {
          lappend edited [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect {expr {double($value) / $units}}]]
        }
      }
      set section ""
      set skipping 0
    } elseif {$section eq "obs" && [regexp {^LAYER (\S+) ;$} $words -> name]} {
      set layer [$tech findLayer $name]
      set skipping [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_routing}]
    }
    if {!$skipping} {
      lappend edited $line
    }
  }
  set file [open $views/krh.lef w]
  puts -nonewline $file [join $edited "\n"]
  close $file

  # Counts for the checks of every view
  set ports 0
  set supplies 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      incr supplies
    } else {
      incr ports
    }
  }
  set logic 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr logic
    }
  }
  set routed 0
  foreach net [signal_nets $block] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  set die [$block getDieArea]
  set counts [open $::env(VIEW_COUNTS) w]
  puts $counts "die_width_um [expr {double([$die dx]) / $units}]"
  puts $counts "die_height_um [expr {double([$die dy]) / $units}]"
  puts $counts "signal_ports $ports"
  puts $counts "supply_ports $supplies"
  puts $counts "logic_instances $logic"
  puts $counts "routed_nets $routed"
  close $counts
  exit
}

# PARASITICS
# The kit has one set of extraction rules, and sign-off extracts with it at
# every corner, so one SPEF serves SS, TT and FF. The rules hold no via
# resistance, and the platform's values are set on the cut layers first.
if {$step eq "parasitics"} {
  read_db $::env(FINAL_DB)
  set block [ord::get_db_block]
  set unrouted {}
  foreach net [signal_nets $block] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "views: [llength $unrouted] signal nets have no routing (first: [lrange $unrouted 0 4]), so nothing can be extracted"
  }
  # The platform states them in kohm.
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach {-> name kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
    [[ord::get_db_tech] findLayer $name] setResistance [expr {$kilohms * 1000.0}]
    puts "via resistance $name [expr {$kilohms * 1000.0}] ohm"
  }
  close $file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEW_SPEF)

  # A flat name can hold a slash, which a reader would take for a level of
  # hierarchy. Such a file gets '|' as its divider instead.
  set file [open $::env(VIEW_SPEF)]
  set text [read $file]
  close $file
  set names [string range $text 0 [string first "*D_NET" $text]]
  if {[regexp -line {^\*\d+ \S*[^\\\s]/} $names]} {
    regsub {\*DIVIDER /} $text {*DIVIDER |} text
    set file [open $::env(VIEW_SPEF) w]
    puts -nonewline $file $text
    close $file
  }
  exit
}

# TIMING MODEL
# One corner a session. With both loaded, the fast model would get the slow
# clock-to-output. The clock port's driving cell is left out because the
# model would count it into every arc from the clock. The port arcs written
# here are replaced by flow/view_arcs.py with the block's own port timing;
# the pins, their capacitance, the clock tree arcs and the slopes of the
# clock-to-output tables over load stay.
if {$step eq "timing"} {
  suppress_message STA 1212
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FINAL_DB)
  read_parasitics $::env(VIEW_SPEF)
  set ::krh_no_driving_cell 1
  read_constraints func
  report_checks -path_delay min_max -format end
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name krh $::env(VIEW_LIB)

  exit
}

# CONSTRAINTS
# One file per mode, written from the constraints as the timer resolved them,
# so port delays name their reference register pin.
if {$step eq "sdc"} {
  suppress_message STA 1212
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FINAL_DB)
  read_parasitics $::env(VIEW_SPEF)
  read_constraints $::env(VIEW_MODE)
  write_sdc -no_timestamp $::env(VIEW_SDC)
  exit
}

error "views: unknown step '$step'"
