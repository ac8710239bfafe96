set run_dir $::env(POWER_RUN_DIR)
set runs $::env(POWER_RUNS)
set report_file $::env(POWER_BREAKDOWN)

# READ
read_db $::env(POWER_DB)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The power runs' extraction of a routed database, or the placement
# estimate before routing, as in the power runs.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_spef $::env(POWER_SPEF)
  set parasitics "parasitics from [file tail $::env(POWER_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
array set scene_keys {}
set scene [sta::parse_scene scene_keys]

source [file join [file dirname [info script]] power clock_gating.tcl]

proc output_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc master_name {inst} {
  [$inst getMaster] getName
}

proc is_clock_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [master_name $inst]
}

proc is_gate {inst} {
  regexp {^ICG} [master_name $inst]
}

proc is_register {inst} {
  expr {[regexp {^(S?DFF|SDF)} [master_name $inst]] || [[$inst getMaster] isBlock]}
}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# CLOCK NETWORK
# Every buffer and gate reached from a clock port, with the nearest gate
# above it (none on the trunk) and the cells it drives.
array set gate_above {}
array set clock_children {}
array set gate_registers {}
set clock_cells {}
set queue {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend queue [list [$block findNet [get_full_name $port]] "" ""]
  }
}
while {[llength $queue]} {
  lassign [lindex $queue 0] net gate parent
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set below $inst
    } elseif {[is_clock_buffer $inst]} {
      set below $gate
    } else {
      if {$gate ne "" && [is_register $inst]} {
        lappend gate_registers($gate) $inst
      }
      continue
    }
    if {[info exists gate_above($inst)]} {
      continue
    }
    set gate_above($inst) $gate
    set clock_children($inst) {}
    if {$parent ne ""} {
      lappend clock_children($parent) $inst
    }
    lappend clock_cells $inst
    foreach out [output_iterms $inst] {
      lappend queue [list [$out getNet] $below $inst]
    }
  }
}

# A trunk buffer either leads to a gate or feeds free-running registers
# and SRAM clock pins alone.
array set leads_to_gate {}
proc leads_to_gate {inst} {
  if {[info exists ::leads_to_gate($inst)]} {
    return $::leads_to_gate($inst)
  }
  set found [is_gate $inst]
  foreach child $::clock_children($inst) {
    if {[leads_to_gate $child]} {
      set found 1
    }
  }
  set ::leads_to_gate($inst) $found
  return $found
}

# The outermost gate of each gated cell names its branch.
proc top_gate {inst} {
  set gate [expr {[is_gate $inst] ? $inst : $::gate_above($inst)}]
  while {$::gate_above($gate) ne ""} {
    set gate $::gate_above($gate)
  }
  return $gate
}

array set part {}
array set branch {}
foreach inst $clock_cells {
  if {[is_gate $inst] || $gate_above($inst) ne ""} {
    set part($inst) clock_gated
    set branch($inst) [top_gate $inst]
  } elseif {[leads_to_gate $inst]} {
    set part($inst) clock_trunk
  } else {
    set part($inst) clock_free
  }
}

# UNITS
# A cell belongs to the unit of the nearest register, SRAM or output port
# that it feeds, found by a walk backwards from all of them at once.
proc unit_of {name} {
  set fields [split [string map {\\ ""} $name] .]
  if {[llength $fields] < 2} {
    return ""
  }
  set unit [lindex $fields 0]
  if {[llength $fields] > 2 && [string match u_* [lindex $fields 1]]} {
    append unit .[lindex $fields 1]
  }
  return $unit
}

array set cell_unit {}
set queue {}
foreach inst [$block getInsts] {
  if {[is_register $inst] || [info exists part($inst)]} {
    set name [unit_of [$inst getName]]
    if {$name eq ""} {
      set name "(unnamed)"
    }
    set cell_unit($inst) $name
    lappend queue $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && ![info exists cell_unit([$driver getInst])]} {
      set cell_unit([$driver getInst]) "(output ports)"
      lappend queue [$driver getInst]
    }
  }
}
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  if {[info exists part($inst)]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {![info exists cell_unit($source)]} {
      set cell_unit($source) $cell_unit($inst)
      lappend queue $source
    }
  }
}

# PARTS
# Clock cells are classed above and registers by their clock. Buffers are
# classed by the name that the step which added them gives.
foreach inst [$block getInsts] {
  if {[info exists part($inst)] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getType] ni {CORE} && ![string match CORE_TIE* [[$inst getMaster] getType]]} {
    continue
  }
  set name [plain_name $inst]
  if {[info exists flop_class($inst)]} {
    set part($inst) flops_$flop_class($inst)
  } elseif {[regexp {^hold[0-9]} $name]} {
    set part($inst) hold_buffers
  } elseif {[regexp {^(place|rebuffer|wire|split|load_slew|clone)[0-9]} $name]} {
    set part($inst) repair_buffers
  } elseif {[regexp {^(input|output)[0-9]|^scan_(in|out)_buffer} $name]} {
    set part($inst) port_buffers
  } elseif {[regexp {^scan_en_tree} $name]} {
    set part($inst) scan_enable_tree
  } elseif {[info exists cell_unit($inst)]} {
    set part($inst) "logic $cell_unit($inst)"
  } else {
    set part($inst) "logic (unreached)"
  }
}

# CLOCK ROOT NETS
# As in the power runs: nets driven by a port, at full clock activity.
set voltage 0.7
foreach lib $::env(POWER_LIBS) {
  if {[file extension $lib] eq ".lib"} {
    set stream [open $lib]
    regexp {nom_voltage\s*:\s*([0-9.]+)} [read $stream] -> voltage
    close $stream
    break
  }
}
set root_power 0.0
foreach clock [all_clocks] {
  set period [sta::time_ui_sta [get_property $clock period]]
  foreach port [get_property $clock sources] {
    set net [get_nets [get_full_name $port]]
    set root_power [expr {$root_power + [$net capacitance $scene max] * $voltage * $voltage / $period}]
  }
}

# RUNS
array set sta_cell {}
foreach cell [get_cells *] {
  set sta_cell([sta::sta_to_db_inst $cell]) $cell
}
array set power {}
array set count {}
array set gate_open {}
set clock_density [expr {2.0 / [sta::time_ui_sta [get_property [get_clocks clk] period]]}]
foreach run $runs {
  puts "power_breakdown: $run"
  read_vcd -scope $::env(POWER_SCOPE) $run_dir/$run.vcd
  set power($run,clock_trunk) $root_power
  set power($run,leakage) 0.0
  foreach inst [array names part] {
    set cell $sta_cell($inst)
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    set key $run,$part($inst)
    if {[info exists branch($inst)] || [string match clock_* $part($inst)]} {
      set detail $run,detail,$part($inst),[master_name $inst]
      if {![info exists power($detail)]} {
        set power($detail) {0.0 0.0 0.0}
      }
      lassign $power($detail) cells_internal cells_switching cells_count
      set power($detail) [list [expr {$cells_internal + $internal}] [expr {$cells_switching + $switching}] [expr {$cells_count + 1}]]
    }
    if {![info exists power($key)]} {
      set power($key) 0.0
    }
    set power($key) [expr {$power($key) + $internal + $switching}]
    set power($run,leakage) [expr {$power($run,leakage) + $leakage}]
    if {[info exists branch($inst)]} {
      set key $run,branch,$branch($inst)
      if {![info exists power($key)]} {
        set power($key) 0.0
      }
      set power($key) [expr {$power($key) + $internal + $switching}]
    }
  }
  # Matches taken: the take strobe is one cycle long, once per match.
  set take_pin [get_pins -quiet u_core.u_sequencer.a_rd_en_reg/QN]
  if {[llength $take_pin] != 1} {
    error "power_breakdown: no take strobe register u_core.u_sequencer.a_rd_en_reg"
  }
  set stream [open $run_dir/$run.window]
  array set window [concat {*}[split [string trim [read $stream]] "\n"]]
  close $stream
  set window_s [expr {($window(to_ns) - $window(from_ns)) * 1e-9}]
  set takes($run) [expr {round([lindex [get_property $take_pin activity] 0] * $window_s / 2.0)}]
  set frames($run) [expr {$window(cycles) / 28.0}]
  foreach inst $clock_cells {
    if {[is_gate $inst]} {
      set pin [get_pins -of_objects $sta_cell($inst) -filter "direction == output"]
      set gate_open($run,$inst) [expr {[lindex [get_property $pin activity] 0] / $clock_density}]
    }
  }
}
foreach inst [array names part] {
  if {![info exists count($part($inst))]} {
    set count($part($inst)) 0
  }
  incr count($part($inst))
}

# REPORT
# The excess of a part is its quarter-rate power over what a quarter of the
# full-rate work would add to idle.
lassign $runs full quarter idle
proc mw {watts} {
  format %.3f [expr {$watts * 1e3}]
}
proc value {run key} {
  if {[info exists ::power($run,$key)]} {
    return $::power($run,$key)
  }
  return 0.0
}
proc excess {key} {
  lassign $::runs full quarter idle
  set expected [expr {[value $idle $key] + 0.25 * ([value $full $key] - [value $idle $key])}]
  expr {[value $quarter $key] - $expected}
}

set labels {
  clock_trunk "clock trunk, root to the gates (root nets included)"
  clock_free "clock branches to free-running registers and SRAMs"
  clock_gated "clock gates and the trees below them"
  flops_own_gated "flops on gated clocks"
  flops_own_ungated "own flops on free-running clocks"
  flops_pass_through "pass-through flops"
  flops_synchronizer "reset synchronizer flops"
  hold_buffers "hold repair buffers (clock tree, global route, ECO)"
  repair_buffers "slew and setup repair buffers"
  port_buffers "port buffers"
  scan_enable_tree "scan enable tree"
}
set logic_parts [lsort [lmap key [array names count "logic *"] {set key}]]
set order [concat [dict keys $labels] $logic_parts leakage]

set stream [open $report_file w]
puts $stream "Standard-cell power by part on [file tail $::env(POWER_DB)], typical corner, mW"
puts $stream ""
puts $stream "Activity of the power runs (make power) over their windows, $parasitics."
puts $stream "Each part is internal and switching power; leakage is one part of its own."
puts $stream "Excess is quarter rate less idle plus a quarter of full rate less idle."
puts $stream ""
puts $stream [format "%-52s %6s %9s %9s %9s %9s" part cells $full $quarter $idle excess]
set totals {0.0 0.0 0.0 0.0}
foreach key $order {
  if {[dict exists $labels $key]} {
    set label [dict get $labels $key]
  } elseif {$key eq "leakage"} {
    set label "leakage, every cell"
  } else {
    set label "logic, [string range $key 6 end]"
  }
  set cells [expr {[info exists count($key)] ? $count($key) : ""}]
  puts $stream [format "%-52s %6s %9s %9s %9s %9s" $label $cells [mw [value $full $key]] [mw [value $quarter $key]] \
    [mw [value $idle $key]] [mw [excess $key]]]
  set totals [list [expr {[lindex $totals 0] + [value $full $key]}] [expr {[lindex $totals 1] + [value $quarter $key]}] \
    [expr {[lindex $totals 2] + [value $idle $key]}] [expr {[lindex $totals 3] + [excess $key]}]]
}
puts $stream [format "%-52s %6s %9s %9s %9s %9s" total "" {*}[lmap watts $totals {mw $watts}]]
puts $stream ""
puts $stream "Matches taken in each window, from the take strobe's activity, against the"
puts $stream "window's frames of 28 cycles:"
foreach run $runs {
  puts $stream [format "  %-14s %4d matches in %5.1f frames  %5.1f%%" $run $takes($run) $frames($run) \
    [expr {100.0 * $takes($run) / $frames($run)}]]
}
puts $stream ""

puts $stream "Gated clock branches by outermost gate: registers below, share of clock edges"
puts $stream "passed in each run, and the branch's clock power (gates and buffers, mW)"
puts $stream ""
puts $stream [format "%-52s %5s %7s %7s %7s %8s %8s %8s %8s" gate registers "open $full" "open $quarter" "open $idle" $full $quarter $idle excess]
set branch_rows {}
foreach inst $clock_cells {
  if {![is_gate $inst] || $gate_above($inst) ne ""} {
    continue
  }
  set registers 0
  set stack [list $inst]
  while {[llength $stack]} {
    set gate [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[info exists gate_registers($gate)]} {
      incr registers [llength $gate_registers($gate)]
    }
    foreach other $clock_cells {
      if {[is_gate $other] && $gate_above($other) eq $gate} {
        lappend stack $other
      }
    }
  }
  set key branch,$inst
  lappend branch_rows [list [plain_name $inst] $registers \
    [format %.1f%% [expr {100.0 * $gate_open($full,$inst)}]] [format %.1f%% [expr {100.0 * $gate_open($quarter,$inst)}]] \
    [format %.1f%% [expr {100.0 * $gate_open($idle,$inst)}]] [mw [value $full $key]] [mw [value $quarter $key]] \
    [mw [value $idle $key]] [mw [excess $key]]]
}
foreach row [lsort -real -decreasing -index 8 $branch_rows] {
  puts $stream [format "%-52s %5s %7s %7s %7s %8s %8s %8s %8s" {*}$row]
}
puts $stream ""

puts $stream "Nested gates: share of clock edges passed"
puts $stream ""
set nested 0
foreach inst $clock_cells {
  if {[is_gate $inst] && $gate_above($inst) ne ""} {
    set registers [expr {[info exists gate_registers($inst)] ? [llength $gate_registers($inst)] : 0}]
    puts $stream [format "  %-56s under %-40s %5d %6.1f%% %6.1f%% %6.1f%%" [plain_name $inst] [plain_name $gate_above($inst)] \
      $registers [expr {100.0 * $gate_open($full,$inst)}] [expr {100.0 * $gate_open($quarter,$inst)}] \
      [expr {100.0 * $gate_open($idle,$inst)}]]
    incr nested
  }
}
if {!$nested} {
  puts $stream "  none: every gate is clocked from the trunk"
}
puts $stream ""

puts $stream "Clock cells by part and master: internal and switching power (mW)"
puts $stream ""
puts $stream [format "  %-40s %5s %17s %17s %17s" "part and master" cells $full $quarter $idle]
foreach key [lsort [array names power $full,detail,*]] {
  lassign [split [string range $key [string length $full,detail,] end] ,] name master
  set row [list "$name [string map {_ASAP7_75t_ " "} $master]" [lindex $power($key) 2]]
  foreach run $runs {
    set entry [expr {[info exists power($run,detail,$name,$master)] ? $power($run,detail,$name,$master) : {0.0 0.0 0}}]
    lappend row "[mw [lindex $entry 0]] [mw [lindex $entry 1]]"
  }
  puts $stream [format "  %-40s %5s %17s %17s %17s" {*}$row]
}
close $stream
puts "power_breakdown: wrote $report_file"
