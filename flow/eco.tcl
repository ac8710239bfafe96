set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)
set step $::env(ECO_STEP)
set summary $reports/5_eco.txt

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# The rules hold no via resistance, so the platform's values (in kohm) are
# set on the cut layers first, as for the SPEF view. Port delays count from
# the mean clock arrival at the registers, which the constraints measure as
# they are read, so they are read after the parasitics, as in sign-off.
proc extract_wires {spef} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach {-> name kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
    [[ord::get_db_tech] findLayer $name] setResistance [expr {$kilohms * 1000.0}]
  }
  close $file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::sdc_file
}

# Shift mode holds scan_en high, and OpenSTA then passes no clock edge
# through the clock gates, which leaves the gated registers untimed. Shift
# hold is therefore judged in the functional constraints with scan_en
# released, so that the scan paths are timed, and with the scan ports also
# timed against ctl_clk, as shift mode times them.
proc release_scan {} {
  unset_case_analysis [get_ports scan_en]
  source /opt/signoff/sdc.tcl
  set control_outside [at_mean_arrival ctl_clk]
  set_input_delay {*}$control_outside -min 0.0 -add_delay [get_ports scan_in*]
  set_output_delay {*}$control_outside -min 0.0 -add_delay [get_ports scan_out*]
}

# Worst and total negative slack by corner, in ps
proc slack_table {label} {
  set lines {}
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0] slack]
      set failing [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      lappend lines [format "%-32s %-5s %-6s WNS %8.2f  TNS %9.2f  failing endpoints %d" \
        $label $corner $check $worst $total [llength $failing]]
    }
  }
  set file [open $::summary a]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# CONSTRAINTS
# corners.tcl reads an empty file here, and extract_wires reads the
# constraints.
set sdc_file $::env(SDC_FILE)
set ::env(SDC_FILE) /dev/null

# REPORT ON THE ROUTED ECO
if {$step eq "report"} {
  read_db $build/5_eco.odb
  source flow/corners.tcl
  extract_wires $objects/5_eco.spef
  slack_table "routed ECO, func"
  release_scan
  slack_table "routed ECO, func and shift"
  exit
}

if {$step ne "repair"} {
  error "eco: unknown step '$step'"
}

# READ
read_db $build/5_route.odb
source flow/corners.tcl
set block [ord::get_db_block]
set file [open $summary w]
close $file
extract_wires $objects/5_route.spef
slack_table "routed, func"

# SNAPSHOT
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set nets_before {}
set wiring_before {}
foreach net [signal_nets $block] {
  dict set nets_before [$net getName] [connections $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wiring_before [$net getName] [$wire length]
  }
}

# Global routing records the nets that every edit below touches.
global_route -start_incremental

# CONTROL TREE MATCH
# The clock tree stage pads the control root until the two trees' mean
# arrivals at the registers match (specification, Clocks, resets and modes;
# review case R12), on estimated wires. Extracted, the core tree arrives
# earlier than estimated: on run r20 the control tree came 39.0 ps after the
# core tree at SS and 6.0 ps after it at FF. Here the pad next to the port
# is removed while the control tree is more than 20 ps late at SS, and the
# pad then next to the port gets the size with the smallest larger gap of
# SS and FF. A pad moves the gap by about 20 ps at SS, so a threshold of
# 10 ps removed two pads and left 21.5 ps at FF (run r21). Nets whose pins
# change are routed again below.
proc arrival_gap {corner} {
  expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival ctl_clk $corner]}
}
proc port_pad {block} {
  foreach iterm [[[$block findBTerm ctl_clk] getNet] getITerms] {
    if {[string match ctl_clk_pad* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc report_line {line} {
  puts $line
  set file [open $::summary a]
  puts $file $line
  close $file
}
report_line [format "control tree before matching: core minus control %.1f ps at SS, %.1f ps at FF" \
  [arrival_gap slow] [arrival_gap fast]]
set removed_pads 0
while {[arrival_gap slow] < -20.0} {
  set pad [port_pad $block]
  if {$pad eq "NULL" || [llength [get_cells ctl_clk_pad*]] < 2} {
    break
  }
  set name [$pad getName]
  if {[llength [get_cells $name]] != 1} {
    error "eco: pad $name is not a single instance"
  }
  remove_buffers $name
  incr removed_pads
}
set pad [port_pad $block]
if {$pad ne "NULL"} {
  set best_master [$pad getMaster]
  set best_gap [expr {max(abs([arrival_gap slow]), abs([arrival_gap fast]))}]
  foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$::env(PRIMARY_TAG)]
    $pad swapMaster $master
    set gap [expr {max(abs([arrival_gap slow]), abs([arrival_gap fast]))}]
    if {$gap < $best_gap} {
      set best_master $master
      set best_gap $gap
    }
  }
  $pad swapMaster $best_master
}
report_line [format "control tree after removing %d pads, the port pad %s: core minus control %.1f ps at SS, %.1f ps at FF" \
  $removed_pads [expr {$pad eq "NULL" ? "none" : [[$pad getMaster] getName]}] [arrival_gap slow] [arrival_gap fast]]

# SLEW REPAIR
# Data pins over the slew limit on extracted wires (run r20: two NoC output
# registers at SS) get their drivers resized or buffered.
repair_design
slack_table "slew repaired, func"

# SETUP REPAIR
# Cells are only resized or swapped to a faster threshold. Buffering moves
# build their trees from the global routes, which the routed database holds
# only as guides, and stop with RSZ-0074.
set setup_margin 5
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning

# HOLD REPAIR
# Repair skips nets held by case analysis, and releasing scan_en also
# brings the shift paths in. The margin covers the gap between these
# figures and sign-off's on the same wires (run r14) and the wires that the
# new buffers still lack.
release_scan
slack_table "setup repaired, func and shift"
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin
slack_table "hold repaired, func and shift"

# PLACEMENT
# Only new and resized cells may move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    $inst setPlacementStatus [lindex [dict get $cells $name] 2]
  }
}
check_placement -verbose

# TOUCHED NETS
# Every net whose pins changed or moved loses its wires and is routed again.
set touched {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [connections $net]} {
    dict set touched $name $net
  }
}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr new_cells
  } else {
    lassign [dict get $cells $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr changed_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Every signal net loses its wires and keeps its guides. With the untouched
# nets' wires kept, the router still routed every net from its guides, over
# the old wires, and reached two million violations in its first iteration
# (run r21).
set unwired 0
foreach net [signal_nets $block] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
set line "ECO cells: $new_cells new, $changed_cells resized or moved; nets: [dict size $touched] touched; $unwired nets unwired"
puts $line
set file [open $summary a]
puts $file $line
close $file

# INCREMENTAL ROUTING
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
if {[file exists $reports/5_eco_congestion.rpt] && [file size $reports/5_eco_congestion.rpt] > 0} {
  write_db $build/5_eco_failed.odb
  error "eco: incremental global routing left overflow, see $reports/5_eco_congestion.rpt"
}

# DETAILED ROUTE
# A full detailed route from the guides, with the routing stage's settings.
# A missing report is written as such, not as zero.
proc router_violations {report} {
  if {![file exists $report]} {
    return "unknown, the router wrote no report $report"
  }
  set file [open $report]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}

set drc_report $reports/5_eco_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# As in the routing stage: each repair inserts diodes and routes again, at
# most three times.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
set violations [router_violations $drc_report]
set antenna_nets [check_antennas -report_file $reports/5_eco_antennas.txt]

# RESULT
# The routed wire length before and after is added to the report by
# flow/wire_length.py once the database is written (flow/eco.mk).
set file [open $summary a]
foreach line [list \
  "router violations: $violations" \
  "nets with antenna violations: $antenna_nets"] {
  puts $line
  puts $file $line
}
close $file
# Router violations and antenna nets left here are written above and are
# judged by sign-off's layout and antenna checks on the final database, as
# after the routing stage; an unrouted net stops the stage.
if {![design_is_routed]} {
  write_db $build/5_eco_failed.odb
  error "eco: the design has unrouted nets"
}
report_design_area
write_db $build/5_eco.odb
