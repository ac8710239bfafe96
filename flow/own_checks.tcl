set report_file $::env(CHECK_REPORT)
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]

# LIMITS
set halo_um 1.08              ;# keep-out around every macro
set row_utilization_max 65.0  ;# densest region budget of the floorplan
set slvt_max 32.0
set gated_min 90.0

# READ
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [$block getRows]
if {[llength $rows] == 0} {
  error "own_checks: no rows in $::env(CHECK_DB)"
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "own_checks: no macros in $::env(CHECK_DB)"
}

# FAULT INJECTION
# Only own-checks-broken sets a fault, and expects its check to fail. The
# change stays in this session and the database file is never written.
proc small_cell {block width} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master getWidth] <= $width && [$inst getPlacementStatus] eq "PLACED"} {
      return $inst
    }
  }
  error "own_checks: no small movable cell for the fault"
}

set macro [lindex $macros 0]
set macro_box [$macro getBBox]
switch -- $fault {
  "" {}
  rows {
    set index 0
    foreach row $rows {
      if {[incr index] % 2 == 0} {
        odb::dbRow_destroy $row
      }
    }
    set rows [$block getRows]
  }
  halo {
    set cell [small_cell $block [expr {4 * $site_width}]]
    $cell setLocation [expr {[$macro_box xMin] - 10 * $site_width}] [expr {[$macro_box yMin] + 10 * $row_height}]
  }
  overlap {
    set cell [small_cell $block [expr {4 * $site_width}]]
    $cell setLocation [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}] [expr {[$macro_box yMin] + 10 * $row_height}]
  }
  grid {
    $macro setPlacementStatus PLACED
    $macro setLocation [expr {[$macro_box xMin] + $site_width / 2}] [$macro_box yMin]
  }
  core {
    foreach inst $macros {
      if {[[$inst getBBox] xMax] > [$macro_box xMax]} {
        set macro $inst
        set macro_box [$inst getBBox]
      }
    }
    $macro setPlacementStatus PLACED
    $macro setLocation [expr {[$macro_box xMin] + 40 * $site_width}] [$macro_box yMin]
  }
  blockage {
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        break
      }
    }
  }
  slvt {
    if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
      read_lef $::env(CHECK_SLVT_LEF)
    }
    set candidates 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && [regexp {^(.*)_ASAP7_75t_[RL]$} [$master getName] -> base]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL" && [incr candidates] % 2 == 0} {
          $inst swapMaster $twin
        }
      }
    }
  }
  gating {
    set clock_net [[$block findBTerm clk] getNet]
    set index 0
    foreach inst [$block getInsts] {
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match u_noc.* [$inst getName]] && [incr index] % 5 == 0} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $clock_net
      }
    }
  }
  default {
    error "own_checks: unknown fault $fault"
  }
}

# MACRO KEEP-OUTS
set halo [expr {round($halo_um * $dbu)}]
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# CELLS
# Fill, decap, taps and end caps are physical cells. Taps and end caps take
# row area that no standard cell can use.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cell_count 0
set cell_area 0
set macro_area 0
set fixed_area 0
array set flavour_count {R 0 L 0 SL 0 other 0}
array set flavour_area {R 0 L 0 SL 0 other 0}
set in_halo {}
set on_macro {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {wide([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macro_area $area
    continue
  }

  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach keep_out $keep_outs {
    lassign $keep_out macro_name mx0 my0 mx1 my1 kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} {
        lappend on_macro "[$inst getName] on $macro_name"
      } else {
        lappend in_halo "[$inst getName] beside $macro_name"
      }
    }
  }

  set type [$master getType]
  if {$type in $physical_types} {
    if {$type ne "CORE_SPACER"} {
      incr fixed_area $area
    }
    continue
  }
  incr cell_count
  incr cell_area $area
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    set flavour other
  }
  incr flavour_count($flavour)
  incr flavour_area($flavour) $area
}
if {$cell_count == 0} {
  error "own_checks: no standard cells in $::env(CHECK_DB)"
}

# UTILIZATION
# Free row area is the rows less their taps and end caps and less any hard
# placement blockage over them.
set row_area 0
foreach row $rows {
  set box [$row getBBox]
  incr row_area [expr {wide([$box dx]) * [$box dy]}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set shape [$blockage getBBox]
    set width [expr {min([$box xMax], [$shape xMax]) - max([$box xMin], [$shape xMin])}]
    set height [expr {min([$box yMax], [$shape yMax]) - max([$box yMin], [$shape yMin])}]
    if {$width > 0 && $height > 0} {
      incr row_area [expr {-wide($width) * $height}]
    }
  }
}
set free_area [expr {$row_area - $fixed_area}]
if {$free_area <= 0} {
  error "own_checks: no free row area in $::env(CHECK_DB)"
}
set core_area [expr {wide([$core dx]) * [$core dy]}]
set core_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set row_utilization [expr {100.0 * $cell_area / $free_area}]

# MACRO PLACEMENT
set off_grid {}
set off_core {}
foreach inst $macros {
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend off_grid [$inst getName]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend off_core [$inst getName]
  }
}

# SOFT BLOCKAGES
proc soft_blockages {block} {
  set found {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

set placed_blockages [soft_blockages $block]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
set floorplan_blockages [soft_blockages [[$floorplan_db getChip] getBlock]]
odb::dbDatabase_destroy $floorplan_db
set blockages_missing {}
foreach box $floorplan_blockages {
  if {$box ni $placed_blockages} {
    lappend blockages_missing $box
  }
}
set blockages_extra {}
foreach box $placed_blockages {
  if {$box ni $floorplan_blockages} {
    lappend blockages_extra $box
  }
}

# CLOCK GATING
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] power clock_gating.tcl]
set gated_share [expr {100.0 * $own_gated / $own_count}]

# VERDICTS
set items {}
proc judge {key figure limit pass} {
  global items
  lappend items [list $key $figure $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

proc um2 {area} {
  global dbu
  return [format %.0f [expr {double($area) / $dbu / $dbu}]]
}

judge utilization-core [format "%.1f%% of [um2 $core_area] um2" $core_utilization] "reported" 1
judge utilization-rows [format "%.1f%% of [um2 $free_area] um2" $row_utilization] \
  [format "at most %.0f%%" $row_utilization_max] [expr {$row_utilization <= $row_utilization_max}]
judge cells-in-halos [llength $in_halo] "none" [expr {[llength $in_halo] == 0}]
judge cells-on-macros [llength $on_macro] "none" [expr {[llength $on_macro] == 0}]
judge macros-on-grid "[expr {[llength $macros] - [llength $off_grid]}] of [llength $macros]" "all" [expr {[llength $off_grid] == 0}]
judge macros-in-core "[expr {[llength $macros] - [llength $off_core]}] of [llength $macros]" "all" [expr {[llength $off_core] == 0}]
set kept [expr {[llength $floorplan_blockages] - [llength $blockages_missing]}]
judge soft-blockages "$kept of [llength $floorplan_blockages], [llength $blockages_extra] new" "as at the floorplan" \
  [expr {[llength $floorplan_blockages] > 0 && [llength $blockages_missing] == 0 && [llength $blockages_extra] == 0}]
set slvt_cells [expr {100.0 * $flavour_count(SL) / $cell_count}]
set slvt_area [expr {100.0 * $flavour_area(SL) / $cell_area}]
judge slvt-cells [format "%.1f%% of %d" $slvt_cells $cell_count] [format "at most %.0f%%" $slvt_max] [expr {$slvt_cells <= $slvt_max}]
judge slvt-area [format "%.1f%% of [um2 $cell_area] um2" $slvt_area] [format "at most %.0f%%" $slvt_max] [expr {$slvt_area <= $slvt_max}]
judge gated-flops [format "%.1f%% of %d" $gated_share $own_count] [format "at least %.0f%%" $gated_min] [expr {$gated_share >= $gated_min}]

# REPORT
proc listing {stream title entries} {
  if {[llength $entries] == 0} {
    return
  }
  puts $stream ""
  puts $stream "$title ([llength $entries]):"
  foreach entry [lrange $entries 0 9] {
    puts $stream "  $entry"
  }
  if {[llength $entries] > 10} {
    puts $stream "  and [expr {[llength $entries] - 10}] more"
  }
}

set stream [open $report_file w]
if {$fault eq ""} {
  puts $stream "Own checks on [file tail $::env(CHECK_DB)]"
} else {
  puts $stream "Own checks on [file tail $::env(CHECK_DB)] with the fault '$fault' injected"
}
puts $stream ""
puts $stream [format "%-17s %-28s %-20s %s" check figure limit result]
foreach item $items {
  puts $stream [format "%-17s %-28s %-20s %s" {*}$item]
}
puts $stream ""
puts $stream "Core utilization is standard cells and macros over the core area. Row"
puts $stream "utilization is standard cells over the rows less taps and end caps. Fill and"
puts $stream "decap cells count in neither. A cell is in a halo when it comes within"
puts $stream "$halo_um um of a macro."
puts $stream ""
puts $stream "Standard cells by threshold flavour:"
foreach flavour {R L SL other} {
  puts $stream [format "  %-6s %6d cells  %9s um2" $flavour $flavour_count($flavour) [um2 $flavour_area($flavour)]]
}
puts $stream ""
puts $stream [format "Own flops behind clock gates: %d of %d. Left out: %d pass-through and %d synchronizer flops." \
  $own_gated $own_count $left_out(pass_through) $left_out(synchronizer)]
listing $stream "Cells in a macro halo" $in_halo
listing $stream "Cells on a macro" $on_macro
listing $stream "Macros off the placement grid" $off_grid
listing $stream "Macros outside the core" $off_core
listing $stream "Soft blockages of the floorplan that are missing (dbu)" $blockages_missing
listing $stream "Soft blockages that the floorplan did not make (dbu)" $blockages_extra
puts $stream ""
if {[lsearch -exact -index 3 $items FAIL] < 0} {
  puts $stream "OWN CHECKS MET"
} else {
  puts $stream "OWN CHECKS FAILED"
}
close $stream
puts "own_checks: wrote $report_file"
