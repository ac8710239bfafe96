set run_dir $::env(POWER_RUN_DIR)
set runs $::env(POWER_RUNS)
set report_file $::env(POWER_REPORT)

# READ
read_db $::env(POWER_DB)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

# PARASITICS
# A routed database is extracted. Before routing, wires are estimated as in
# the placement step.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The tree is taken as built when every clock port drives buffers or
# inverters alone.
set tree_built 1
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL"} {
      error "power_runs: clock port [get_full_name $port] has no net"
    }
    foreach load [$net getITerms] {
      if {![regexp {^(BUF|INV|CKINV)} [[[$load getInst] getMaster] getName]]} {
        set tree_built 0
      }
    }
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(POWER_SPEF)
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted parasitics"
} else {
  set parasitics "placement parasitics"
}

# Without a tree each clock port or gate drives its flops over one
# Steiner-tree net. The clocks are then propagated for the estimate alone,
# because it gives ideal clock nets no wire. They are ideal again for power,
# so that clock pins see a sharp edge, as under a tree, and not the slew of
# one cell driving 700 loads.
set_propagated_clock [all_clocks]
if {!$routed} {
  estimate_parasitics -placement
}
if {$tree_built} {
  set clocks "with the clock tree"
} else {
  unset_propagated_clock [all_clocks]
  set clocks "before the clock tree is built"
}

array set scene_keys {}
set scene [sta::parse_scene scene_keys]

proc milliwatts {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

proc cell_group {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  } elseif {[regexp {^(S?DFF|SDF)} $name]} {
    return flop
  } elseif {[regexp {^ICG} $name]} {
    return clock_gate
  } elseif {[regexp {^(BUF|HB)} $name]} {
    return buffer
  } elseif {[regexp {^TIE} $name]} {
    return tie
  }
  return logic
}

# CLOCK GATING
source [file join [file dirname [info script]] power clock_gating.tcl]

# CLOCK ROOT NETS
# Nets driven by a port have no driving cell, so report_power leaves them
# out. Their switching power is added here at full clock activity.
set voltage ""
foreach lib $::env(POWER_LIBS) {
  if {[file extension $lib] eq ".lib"} {
    set stream [open $lib]
    regexp {nom_voltage\s*:\s*([0-9.]+)} [read $stream] -> voltage
    close $stream
    if {$voltage ne ""} {
      break
    }
  }
}
if {$voltage eq ""} {
  error "power_runs: no nominal voltage found in the Liberty files"
}
set root_power 0.0
set root_lines {}
foreach clock [all_clocks] {
  set period [sta::time_ui_sta [get_property $clock period]]
  foreach port [get_property $clock sources] {
    set net [get_nets [get_full_name $port]]
    set capacitance [$net capacitance $scene max]
    set power [expr {$capacitance * $voltage * $voltage / $period}]
    set root_power [expr {$root_power + $power}]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    lappend root_lines [format "  %-8s %5d loads  %8.1f fF  %7.3f mW" [get_full_name $port] $loads \
      [expr {$capacitance * 1e15}] [expr {$power * 1e3}]]
  }
}

# RUNS
array set result {}
foreach run $runs {
  set window_file $run_dir/$run.window
  set vcd_file $run_dir/$run.vcd
  if {![file exists $window_file] || ![file exists $vcd_file]} {
    error "power_runs: activity of run $run is missing"
  }
  set stream [open $window_file]
  array set window [concat {*}[split [string trim [read $stream]] "\n"]]
  close $stream
  set result($run,window) [format "%.0f-%.0f" $window(from_ns) $window(to_ns)]
  set result($run,cycles) $window(cycles)

  puts "power_runs: $run"
  read_vcd -scope $::env(POWER_SCOPE) $vcd_file
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "power_runs: no activity annotation for run $run"
  }
  set result($run,annotated) [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts "power_runs: $run has [format %.1f $result($run,annotated)]% of pins annotated"

  # Open clock gates
  set result($run,open_gates) {}
  set gate_count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == output"] {
    incr gate_count
    set density [lindex [get_property $pin activity] 0]
    if {$density > 0.0} {
      lappend result($run,open_gates) [list [get_full_name [get_cells -of_objects $pin]] $density]
    }
  }

  # Totals, sequential, combinational, clock, macro and pad, each as
  # internal, switching, leakage and total.
  set power [sta::design_power $scene]
  lassign [lrange $power 0 3] internal switching leakage total
  set sequential [lindex $power 7]
  set combinational [lindex $power 11]
  set clock_cells [lindex $power 15]
  lassign [lrange $power 16 19] macro_internal macro_switching macro_leakage macro
  set cells [expr {$total - $macro + $root_power}]
  set result($run,total) [expr {$total + $root_power}]
  set result($run,cells) $cells
  set result($run,macro) $macro
  set result($run,internal) [expr {$internal - $macro_internal}]
  set result($run,switching) [expr {$switching - $macro_switching + $root_power}]
  set result($run,leakage) [expr {$leakage - $macro_leakage}]
  set result($run,clock) [expr {$clock_cells + $root_power}]
  set result($run,sequential) $sequential
  set result($run,combinational) $combinational

  # By cell group and master
  foreach key [array names result $run,group,*] {
    unset result($key)
  }
  foreach key [array names result $run,master,*] {
    unset result($key)
  }
  foreach cell [get_cells *] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master getType] ni {CORE BLOCK} && ![string match CORE_TIE* [$master getType]]} {
      continue
    }
    set inst_power [lindex [sta::instance_power $cell $scene] 3]
    set group [cell_group $master]
    set inst [sta::sta_to_db_inst $cell]
    if {[info exists flop_class($inst)]} {
      set key $run,flops,$flop_class($inst)
      if {![info exists result($key)]} {
        set result($key) 0.0
      }
      set result($key) [expr {$result($key) + $inst_power}]
    }
    if {![info exists result($run,group,$group)]} {
      set result($run,group,$group) 0.0
    }
    set result($run,group,$group) [expr {$result($run,group,$group) + $inst_power}]
    set key $run,master,[$master getName]
    if {![info exists result($key)]} {
      set result($key) 0.0
    }
    set result($key) [expr {$result($key) + $inst_power}]
  }
}

# REPORT
set reference $result([lindex $runs 0],cells)
set stream [open $report_file w]
puts $stream "Power runs on [file tail $::env(POWER_DB)]"
puts $stream ""
puts $stream "Typical corner at $voltage V with $parasitics, $clocks."
puts $stream "Activity from the gate-level bench on the netlist of this database, over a window"
puts $stream "in the middle of each run. Standard-cell power is everything but the SRAM macros,"
puts $stream "with the clock root nets added."
puts $stream ""
puts $stream [format "%-14s %-13s %10s %16s %10s %8s" run "window ns" "total mW" "standard-cell mW" "macro mW" ratio]
foreach run $runs {
  puts $stream [format "%-14s %-13s %10s %16s %10s %7.1f%%" $run $result($run,window) \
    [milliwatts $result($run,total)] [milliwatts $result($run,cells)] [milliwatts $result($run,macro)] \
    [expr {100.0 * $result($run,cells) / $reference}]]
}
puts $stream ""
puts $stream [format "%-14s %8s %16s" run cycles "pins annotated"]
foreach run $runs {
  puts $stream [format "%-14s %8d %15.1f%%" $run $result($run,cycles) $result($run,annotated)]
}
puts $stream ""
puts $stream "Standard-cell power by part (mW)"
puts $stream ""
puts $stream [format "%-14s %9s %9s %9s %14s %11s %13s" run internal switching leakage "clock network" sequential combinational]
foreach run $runs {
  puts $stream [format "%-14s %9s %9s %9s %14s %11s %13s" $run [milliwatts $result($run,internal)] \
    [milliwatts $result($run,switching)] [milliwatts $result($run,leakage)] [milliwatts $result($run,clock)] \
    [milliwatts $result($run,sequential)] [milliwatts $result($run,combinational)]]
}
puts $stream ""
if {$tree_built} {
  puts $stream "The clock network is the clock tree and the clock gates with their nets, plus"
  puts $stream "the clock root nets from the ports at C x [format %.2f [expr {$voltage * $voltage}]] V^2 / period:"
} else {
  puts $stream "The clock network is the clock gates with their gated nets, plus the clock root"
  puts $stream "nets from the ports at C x [format %.2f [expr {$voltage * $voltage}]] V^2 / period. Each net is one Steiner tree"
  puts $stream "with no buffers:"
}
foreach line $root_lines {
  puts $stream $line
}
puts $stream ""
puts $stream "Power by cell group (mW)"
puts $stream ""
set groups {flop clock_gate logic buffer tie macro}
puts $stream [format "%-14s %9s %11s %9s %9s %9s %9s" run {*}$groups]
foreach run $runs {
  set values {}
  foreach group $groups {
    if {[info exists result($run,group,$group)]} {
      lappend values [milliwatts $result($run,group,$group)]
    } else {
      lappend values 0.000
    }
  }
  puts $stream [format "%-14s %9s %11s %9s %9s %9s %9s" $run {*}$values]
}
foreach run $runs {
  puts $stream ""
  puts $stream "Largest cell types in $run (mW)"
  set masters {}
  foreach key [array names result $run,master,*] {
    lappend masters [list [lindex [split $key ,] 2] $result($key)]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $masters] 0 7] {
    puts $stream [format "  %-24s %9s" [lindex $entry 0] [milliwatts [lindex $entry 1]]]
  }
}
puts $stream ""
puts $stream "Flop power by clock (mW)"
puts $stream ""
set classes {own_gated own_ungated pass_through synchronizer}
puts $stream [format "%-14s %10s %12s %13s %13s" run "own gated" "own ungated" "pass-through" "synchronizer"]
foreach run $runs {
  set values {}
  foreach class $classes {
    if {[info exists result($run,flops,$class)]} {
      lappend values [milliwatts $result($run,flops,$class)]
    } else {
      lappend values 0.000
    }
  }
  puts $stream [format "%-14s %10s %12s %13s %13s" $run {*}$values]
}
puts $stream ""
puts $stream "Clock gates that toggle, of $gate_count"
puts $stream ""
foreach run $runs {
  puts $stream [format "  %-14s %3d" $run [llength $result($run,open_gates)]]
}
set last [lindex $runs end]
if {[llength $result($last,open_gates)] > 0} {
  puts $stream ""
  puts $stream "Gates that toggle in $last, with the share of clock edges passed:"
  set clock_density [expr {2.0 / [sta::time_ui_sta [get_property [get_clocks clk] period]]}]
  foreach entry [lsort -real -decreasing -index 1 $result($last,open_gates)] {
    puts $stream [format "  %-56s %5.1f%%" [lindex $entry 0] [expr {100.0 * [lindex $entry 1] / $clock_density}]]
  }
}
puts $stream ""
puts $stream "Clock gating"
puts $stream ""
puts $stream "The head's own flops are all edge-triggered flops except the pass-through"
puts $stream "pipeline (u_noc, $left_out(pass_through) flops) and the reset synchronizers ($left_out(synchronizer) flops)."
puts $stream "A flop is gated when its clock pin is driven by a clock gate, through buffers."
puts $stream ""
set own_share [expr {100.0 * $own_gated / $own_count}]
set all_share [expr {100.0 * $flop_gated / $flop_count}]
puts $stream [format "  head's own flops  %5d of %5d gated  %5.1f%%" $own_gated $own_count $own_share]
puts $stream [format "  all flops         %5d of %5d gated  %5.1f%%" $flop_gated $flop_count $all_share]
puts $stream ""
puts $stream "Ungated own flops by unit and clock source:"
foreach key [lsort [array names ungated_sources]] {
  puts $stream [format "  %5d  %s" $ungated_sources($key) $key]
}
puts $stream ""
puts $stream "Limits of the specification"
puts $stream ""
set verdicts {}
foreach {run limit} {idle 15.0 quarter_rate 40.0} {
  set ratio [expr {100.0 * $result($run,cells) / $reference}]
  set verdict [expr {$ratio <= $limit ? "met" : "MISSED"}]
  lappend verdicts $verdict
  puts $stream [format "  %-32s %6.1f%%  limit %5.1f%%  %s" "$run to full_rate" $ratio $limit $verdict]
}
set verdict [expr {$own_share >= 90.0 ? "met" : "MISSED"}]
lappend verdicts $verdict
puts $stream [format "  %-32s %6.1f%%  limit %5.1f%%  %s" "gated share of own flops" $own_share 90.0 $verdict]
puts $stream ""
if {"MISSED" in $verdicts} {
  puts $stream "POWER RUNS MISSED"
} else {
  puts $stream "POWER RUNS MET"
}
close $stream
puts "power_runs: wrote $report_file"
