set build $::env(BUILD_DIR)

# READ NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)

# CELL AND MACRO AREA
# Flops are counted at the size of the scan flop that replaces them after
# the floorplan, so the utilization printed holds for the scan netlist.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive flavor]} {
    set master [$db findMaster SDF${edge}x${drive}_$flavor]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core is fixed at RTL freeze (specification, Floorplan, Outline) and
# CORE_SIZE gives its width and height in um. The width lies on the 0.432 um
# grid (sites and M5 tracks) and the height on the 2.16 um grid (rows and M4
# tracks), so macros and pins placed on that grid stay on track. A margin of
# 2.16 um on every side gives the die.
set margin 2.16
if {![info exists ::env(CORE_SIZE)] || [llength $::env(CORE_SIZE)] != 2} {
  error "floorplan: CORE_SIZE must give the core's width and height in um"
}
lassign $::env(CORE_SIZE) core_width core_height
foreach {value grid} [list $core_width 0.432 $core_height 2.16] {
  if {abs($value / $grid - round($value / $grid)) > 1e-6} {
    error "floorplan: CORE_SIZE $value um is off the $grid um grid"
  }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
