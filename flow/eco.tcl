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
foreach net [signal_nets $block] {
  dict set nets_before [$net getName] [connections $net]
}

# SETUP REPAIR
# Cells are only resized or swapped to a faster threshold. Buffering moves
# build their trees from the global routes, which the routed database holds
# only as guides, and stop with RSZ-0074.
global_route -start_incremental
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
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
set line "ECO cells: $new_cells new, $changed_cells resized or moved; nets: [dict size $touched] touched, $unwired unwired"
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

# The router writes the report even when it is empty, so a missing report
# means that routing did not finish.
proc router_violations {report} {
  if {![file exists $report]} {
    error "eco: the router wrote no report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# HELD WIRES
# The router would route the whole block again from the guides, and a
# routed net without guides still costs it as much as a full pass (over
# 30 GB at 4 threads). Every net that keeps its wires is therefore made a
# special net for the router, with its shapes copied as special wires, so
# that it sees them as fixed metal and routes only the other nets. The
# router deletes the wires of special nets, so each held net's own wire is
# detached while it runs and attached again afterwards. Guides on a special
# net stop the router (DRT-0053), so a held net's guides are cleared.
proc wire_shapes {wire} {
  set shapes {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $step]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via [$via getBottomLayer] [$point x] [$point y] {*}$box]
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list $layer $layer 0 0 {*}$box]
      }
    }
  }
  return $shapes
}

# Held metal on M1 or M2 over a new or changed cell left shorts against
# the cell's pin access that no iteration could clear (run r14). Nets with
# such metal within 0.3 um of those cells are routed again from their
# guides instead of being held.
set units [$block getDbUnitsPerMicron]
set margin [expr {round(0.3 * $units)}]
set bin [expr {10 * $units}]
set eco_areas {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    lassign [dict get $cells $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $area x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend eco_areas "$i $j" $area
    }
  }
}

proc over_eco_cell {shapes} {
  foreach shape $shapes {
    lassign $shape object layer x y x0 y0 x1 y1
    if {[$layer getName] ni {M1 M2}} {
      continue
    }
    for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
      for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
        if {![dict exists $::eco_areas "$i $j"]} {
          continue
        }
        foreach area [dict get $::eco_areas "$i $j"] {
          lassign $area a0 b0 a1 b1
          if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set held_nets {}
set held_length 0
set released_nets 0
foreach net [signal_nets $block] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [wire_shapes $wire]
  if {[over_eco_cell $shapes]} {
    odb::dbWire_destroy $wire
    incr released_nets
    continue
  }
  $net clearGuides
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape object layer x y x0 y0 x1 y1
    if {$object eq $layer} {
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    } else {
      odb::dbSBox_create $swire $object $x $y NONE
    }
  }
  $net setSpecial
  $wire detach
  lappend held_nets [list $net $wire]
  incr held_length [$wire length]
}
set open_nets 0
foreach net [signal_nets $block] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}

# DETAILED ROUTE
set drc_report $reports/5_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
set violations [router_violations $drc_report]

foreach held $held_nets {
  lassign $held net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

# ANTENNAS
# A repair here would need another held routing pass, so a violation on
# the new wires fails the stage instead.
set antenna_nets [check_antennas -report_file $reports/5_eco_antennas.txt]

# RESULT
set length_after 0
foreach held $held_nets {
  set wire [[lindex $held 0] getWire]
  if {$wire ne "NULL"} {
    incr length_after [$wire length]
  }
}
set file [open $summary a]
foreach line [list \
  "nets routed by the ECO: $open_nets, of which $released_nets had metal over the new or changed cells" \
  [format "wiring of the other [llength $held_nets] nets: %.1f um before, %.1f um after" \
    [expr {double($held_length) / $units}] [expr {double($length_after) / $units}]] \
  "router violations: $violations" \
  "nets with antenna violations: $antenna_nets"] {
  puts $line
  puts $file $line
}
close $file
if {$violations} {
  write_db $build/5_eco_failed.odb
  error "eco: detailed routing left $violations violations, see $drc_report"
}
if {$antenna_nets} {
  write_db $build/5_eco_failed.odb
  error "eco: $antenna_nets nets break the antenna rules, see $reports/5_eco_antennas.txt"
}
if {$length_after != $held_length} {
  write_db $build/5_eco_failed.odb
  error "eco: the router changed wires that it was to leave alone"
}
if {![design_is_routed]} {
  write_db $build/5_eco_failed.odb
  error "eco: the design has unrouted nets"
}
report_design_area
write_db $build/5_eco.odb
