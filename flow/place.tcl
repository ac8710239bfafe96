set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set step $::env(PLACE_STEP)

# READ
if {$step eq "global"} {
  read_db $build/3_scan.odb
} else {
  read_db $build/4_stitched.odb
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets are estimated on M5, where the tree is routed, instead of the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
# The scan chains are not stitched yet, so SE and SI are still open. The
# stitching buffers the scan ports itself, and buffer_ports leaves them alone
# (no load, a tie cell, or case analysis).
if {$step eq "global"} {
  # Synthesis leaves one tie cell for each constant, some with hundreds of
  # loads, and repair skips constant nets. Each load gets a tie cell of its
  # own.
  foreach {cell pin} [list $::env(TIELO_CELL) L $::env(TIEHI_CELL) H] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$pin
  }
  buffer_ports
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
  write_db $build/4_gpl.odb
  exit
}

# REPAIR
# Stitching gave scan_en a load on every scan flop and the scan ports long
# wires to their chains. Repair skips nets held by case analysis, so scan_en
# is released for repair_design and then held low again as in the
# functional constraints.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
sta::redirect_file_begin $reports/5_place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_tns
report_wns
report_worst_slack -max
report_design_area
sta::redirect_file_end
report_tns
report_wns
report_design_area

# DENSITY BY REGION
# The tile row splits the core into a north band, the channels between the
# halves of each tile, a south band and the west part. Density is the cell
# area over the row area inside each region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend tiles $inst
  }
}
set halo [expr {round(1.08 * $dbu)}]
set row_x0 [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] xMin}]]
set row_x1 [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] xMax}]]
set row_y0 [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] yMin}]]
set row_y1 [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] yMax}]]

set regions [list \
  "north band" [list [expr {$row_x0 - $halo}] [expr {$row_y1 + $halo}] [$core xMax] [$core yMax]] \
  "south band" [list [expr {$row_x0 - $halo}] [$core yMin] [$core xMax] [expr {$row_y0 - $halo}]] \
  "west part" [list [$core xMin] [$core yMin] [expr {$row_x0 - $halo}] [$core yMax]]]
foreach left $tiles {
  if {[$left getOrient] ne "MY"} {
    continue
  }
  set x0 [[$left getBBox] xMax]
  set x1 [$core xMax]
  foreach right $tiles {
    set edge [[$right getBBox] xMin]
    if {$edge >= $x0 && $edge < $x1} {
      set x1 $edge
    }
  }
  lappend regions "channel [$left getName]" [list $x0 $row_y0 $x1 $row_y1]
}
lappend regions "core" [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc overlap {box region} {
  lassign $box ax0 ay0 ax1 ay1
  lassign $region bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

array set cell_area {}
array set row_area {}
foreach {name region} $regions {
  set cell_area($name) 0.0
  set row_area($name) 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach {name region} $regions {
    set row_area($name) [expr {$row_area($name) + [overlap $box $region]}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach {name region} $regions {
    set cell_area($name) [expr {$cell_area($name) + [overlap $box $region]}]
  }
}

set report [open $reports/regions.txt w]
puts $report [format "%-50s %10s %10s %8s" region cells_um2 rows_um2 density]
foreach {name region} $regions {
  set cells [expr {$cell_area($name) / $dbu / $dbu}]
  set rows [expr {$row_area($name) / $dbu / $dbu}]
  set density [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
  puts $report [format "%-50s %10.1f %10.1f %7.1f%%" $name $cells $rows $density]
}
close $report

write_db $build/5_place.odb
