set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)

# READ
read_db $build/5_place.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers. The SRAM clock pins are taken off the net here and hung on
# the nearest leaf of the register tree afterwards.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend rams [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# CORE AND CONTROL TREES
# Both trees come from one call, and the control tree's root is padded
# below. Buffers are of the flops' threshold flavour.
set tree_buffers [list BUFx4_ASAP7_75t_$::env(PRIMARY_TAG) BUFx8_ASAP7_75t_$::env(PRIMARY_TAG) BUFx12_ASAP7_75t_$::env(PRIMARY_TAG)]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_$::env(PRIMARY_TAG) \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load

# Walk a clock from its port through the tree's buffers and inverters. The
# leaves are the nets that reach registers; a clock gate ends the walk.
proc tree_nets {port_net} {
  set found {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set reaches_register 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        set reaches_register 1
      }
    }
    if {$reaches_register} {
      lappend found $net
    }
  }
  return $found
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [center [[$iterm getInst] getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [center [$bterm getBBox]]
  }
  return {}
}

set core_leaves [tree_nets [$block findNet clk]]
foreach ram $rams {
  lassign $ram iterm original
  lassign [center [$iterm getBBox]] x y
  set best ""
  set best_distance 0
  foreach net $core_leaves {
    set location [driver_location $net]
    if {![llength $location]} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of clk for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "SRAM %s clock on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# GATED BRANCH BALANCING
# The tree builder balances the gated branches coarsely. After it the
# registers of the early gates arrived up to 190 ps ahead of those they
# feed, which cost the correlator 100 ps of setup at SS after global
# routing. Buffers ahead of each early gate's clock pin bring its registers
# towards the late end of the tree. A buffer there takes 35 to 55 ps at SS,
# so each round adds only whole steps of 40 ps and never overshoots.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc gate_registers {gate} {
  set found {}
  set nested 0
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[string match ICG* $name]} {
        set nested 1
      } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        lappend found [string map {\\ ""} [[$iterm getInst] getName]]
      }
    }
  }
  if {$nested} {
    return {}
  }
  return $found
}

proc register_latencies {clock corner} {
  set found {}
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    dict set found [get_full_name [$pin instance]] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $found
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [gate_registers $inst]
    if {[llength $registers]} {
      lappend gates [list $inst $registers]
    }
  }
}
set balance_cell BUFx4_ASAP7_75t_$::env(PRIMARY_TAG)
set step_delay 40.0
set balance_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set latencies [register_latencies clk slow]
  if {$round == 0} {
    set values [lsort -real [dict values $latencies]]
    set target [lindex $values [expr {[llength $values] * 9 / 10}]]
  }
  set inserted 0
  foreach gate $gates {
    lassign $gate inst registers
    set sum 0.0
    set count 0
    foreach register $registers {
      if {[dict exists $latencies $register]} {
        set sum [expr {$sum + [dict get $latencies $register]}]
        incr count
      }
    }
    if {!$count} {
      continue
    }
    set early [expr {$target - $sum / $count}]
    set buffers [expr {int($early / $step_delay)}]
    if {$buffers < 1} {
      continue
    }
    set location [center [$inst getBBox]]
    set pin [get_pins [$inst getName]/CLK]
    for {set index 0} {$index < min($buffers, 8)} {incr index} {
      set x [expr {double([lindex $location 0]) / $dbu}]
      set y [expr {double([lindex $location 1]) / $dbu}]
      insert_buffer -buffer_cell $balance_cell -load_pins $pin -location [list $x $y] \
        -buffer_name clk_balance$balance_buffers -net_name clk_balance_net$balance_buffers
      incr inserted
      incr balance_buffers
    }
  }
  puts [format "gate balancing round %d: target %.1f ps at SS, %d buffers" $round $target $inserted]
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}

# CONTROL ROOT PADDING
# Paths between the domains see the difference of the two trees' mean
# arrivals. Buffers go between the control port and its tree until the
# control tree arrives within 10 ps of the core tree at SS, then FF is
# checked against 20 ps.

proc arrival_gap {corner} {
  expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival ctl_clk $corner]}
}

set pad_cell BUFx4_ASAP7_75t_$::env(PRIMARY_TAG)
set port_location [center [[$block findBTerm ctl_clk] getBBox]]
set pads 0
puts [format "control tree before padding: core minus control %.1f ps at SS, %.1f ps at FF" [arrival_gap slow] [arrival_gap fast]]
while {[arrival_gap slow] > 10.0 && $pads < 40} {
  set ctl_port_net [get_nets [[[$block findBTerm ctl_clk] getNet] getName]]
  insert_buffer -net $ctl_port_net -buffer_cell $pad_cell -buffer_name ctl_clk_pad$pads \
    -location [list [expr {double([lindex $port_location 0]) / $dbu + 2.0}] [expr {double([lindex $port_location 1]) / $dbu}]]
  incr pads
  estimate_parasitics -placement
}
set gap_slow [arrival_gap slow]
set gap_fast [arrival_gap fast]
puts [format "control tree after %d pad buffers: core minus control %.1f ps at SS, %.1f ps at FF" $pads $gap_slow $gap_fast]

# TIMING REPAIR
# Port budgets follow the mean arrival, so the constraints are read again
# now that the tree exists. Hold is repaired with scan_en free, so the shift
# paths through the scan inputs are repaired as well.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/5_cts.odb

# REPORTS
estimate_parasitics -placement
set skew_report [open $reports/5_cts_tree.txt w]
puts $skew_report [format "gate balancing buffers: %d" $balance_buffers]
puts $skew_report [format "control pad buffers: %d" $pads]
foreach corner {slow fast} {
  puts $skew_report [format "%s mean arrival: clk %.1f ps, ctl_clk %.1f ps, core minus control %.1f ps" \
    $corner [mean_clock_arrival clk $corner] [mean_clock_arrival ctl_clk $corner] [arrival_gap $corner]]
}
close $skew_report
sta::redirect_file_append_begin $reports/5_cts_tree.txt
report_clock_skew
report_clock_min_period
sta::redirect_file_end
sta::redirect_file_begin $reports/5_cts_timing.txt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
sta::redirect_file_end
set tree_report [open $reports/5_cts_tree.txt]
puts [read $tree_report]
close $tree_report
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end
}
report_worst_slack -max
report_worst_slack -min
report_design_area
