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

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name]}
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [center [[$iterm getInst] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# MACRO KEEP-OUTS
# Each macro grown by its halo and a cell width. A cell placed inside one is
# moved to the nearest edge, because legalization would otherwise push it
# out on whichever side it finds room.
set keepouts {}
set margin [expr {round(2.5 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc outside_macros {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $::dbu), [$core xMax] - 2 * $::dbu)}]
  set y [expr {min(max($y, [$core yMin] + $::dbu), [$core yMax] - 2 * $::dbu)}]
  list $x $y
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  lassign [outside_macros $x $y] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# CLOCK GATES
# Global placement leaves each clock gate beside its enable logic, up to
# 120 um from its registers, and the gated tree then starts from there. Each
# gate is moved to the centre of its registers, so that only the enable wire
# spans the distance and timing repair can buffer it.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate_loads [loads [[$inst findITerm GCLK] getNet]]
  if {[llength $gate_loads]} {
    place_at $inst {*}[centroid $gate_loads]
    incr moved_gates
  }
}

# SCAN ENABLE TREE
# Repair after stitching chains scan_en through up to 14 buffers of 60 loads
# each, which misses the slew limit once routed. Those buffers are removed
# behind the port buffer, and the test enables are split into groups of
# bounded size and span, each with a buffer at its centre, level by level.
proc split_groups {iterms max_count max_span} {
  set points {}
  foreach iterm $iterms {
    lappend points [list {*}[center [[$iterm getInst] getBBox]] $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $max_count && max($width, $height) <= $max_span * $::dbu} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [split_groups [lrange $sorted $half end] $max_count $max_span]
}

set port_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [loads $port_net] 0] getInst]
set enable_net [[output_iterm $port_buffer] getNet]

set enables {}
set old_buffers {}
set queue [list $enable_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend old_buffers $inst
      lappend queue [[output_iterm $inst] getNet]
    } else {
      lappend enables $iterm
    }
  }
}
foreach iterm $enables {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [[output_iterm $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set tree_levels {
  {40 20 BUFx8}
  {10 60 BUFx12}
  {6 150 BUFx12}
}
set points $enables
set level 0
set enable_tree {}
foreach tree_level $tree_levels {
  lassign $tree_level max_count max_span cell
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::env(PRIMARY_TAG)]
  set drivers {}
  set index 0
  foreach group [split_groups $points $max_count $max_span] {
    set buffer [odb::dbInst_create $block $master scan_en_tree_${level}_$index]
    set net [odb::dbNet_create $block scan_en_tree_net_${level}_$index]
    [output_iterm $buffer] connect $net
    foreach iterm $group {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    place_at $buffer {*}[centroid $group]
    lappend drivers [input_iterm $buffer]
    incr index
  }
  lappend enable_tree [format "level %d: %d %s, at most %d loads within %d um" $level $index $cell $max_count $max_span]
  set points $drivers
  incr level
}
foreach iterm $points {
  $iterm connect $enable_net
}
puts [format "scan enable tree: %d test enables, %d old buffers removed" [llength $enables] [llength $old_buffers]]
puts [join $enable_tree \n]

# Repair skips nets under case analysis, so scan_en is released for it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers. The SRAM clock pins are taken off the net here and get a
# buffer of their own after the tree is built.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend rams $iterm
    $iterm disconnect
  }
}

# CORE AND CONTROL TREES
# Both trees come from one call, and the control tree's root is padded
# below. Buffers are of the flops' threshold flavour. Leaves are kept small
# enough that one buffer meets the clock-pin slew limit after routing.
#
# A leaf of 12 registers within 20 um loads its buffer with about 8 fF.
# Built from BUFx4 to BUFx12, the tree met the clock-pin slew limit with wide
# margin (26.1 ps at TT against 60 ps) and its buffers took most of the clock
# power in every cycle. It is built from BUFx2 to BUFx8, and the builder
# still takes BUFx8 for most of its buffers.
set tree_buffers [list BUFx2_ASAP7_75t_$::env(PRIMARY_TAG) BUFx4_ASAP7_75t_$::env(PRIMARY_TAG) BUFx8_ASAP7_75t_$::env(PRIMARY_TAG)]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx8_ASAP7_75t_$::env(PRIMARY_TAG) \
  -sink_clustering_buffer BUFx4_ASAP7_75t_$::env(PRIMARY_TAG) \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -dont_use_dummy_load

# LEAF BUFFERS
# The tree builder sets its branch points without regard to the SRAMs, and
# legalization pushed leaf buffers that fell on a macro to its far side, up
# to 90 um from their registers. Every leaf buffer goes to the centre of its
# registers instead. A leaf whose registers spread over more than 20 um, as
# where they lie on both sides of a macro, is split, and each further group
# gets a copy of the buffer on the same input net at the same depth.
proc is_leaf {net} {
  set found 0
  foreach iterm [loads $net] {
    if {[is_buffer [$iterm getInst]] || [[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
    set found 1
  }
  return $found
}

# The tree builder also hangs some registers straight on a branch net that
# spans 100 um or more. They get leaf buffers of their own on that net.
# Clock gates stay where they are, because a buffer ahead of one delays its
# whole branch, and gate balancing below sets that delay.
set branch_nets {}
foreach net [$block getNets] {
  set sinks {}
  set buffers 0
  foreach iterm [loads $net] {
    if {[is_buffer [$iterm getInst]]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK"
      && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$buffers && [llength $sinks]} {
    lappend branch_nets $sinks
  }
}
set hung_leaves 0
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_TAG)]
foreach sinks $branch_nets {
  set branch [[lindex $sinks 0] getNet]
  foreach group [split_groups $sinks 12 20] {
    set buffer [odb::dbInst_create $block $leaf_master clk_leaf$hung_leaves]
    set net [odb::dbNet_create $block clk_leaf_net$hung_leaves]
    $net setSigType CLOCK
    [input_iterm $buffer] connect $branch
    [output_iterm $buffer] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_at $buffer {*}[centroid $group]
    incr hung_leaves
  }
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[is_buffer $inst]} {
    set net [[output_iterm $inst] getNet]
    if {$net ne "NULL" && [is_leaf $net]} {
      lappend leaf_buffers $inst
    }
  }
}
set split_leaves 0
foreach inst $leaf_buffers {
  set net [[output_iterm $inst] getNet]
  set groups [split_groups [loads $net] 1000 20]
  place_at $inst {*}[centroid [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$index]
    set copy_net [odb::dbNet_create $block [$net getName]_split$index]
    $copy_net setSigType CLOCK
    [input_iterm $copy] connect [[input_iterm $inst] getNet]
    [output_iterm $copy] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at $copy {*}[centroid $group]
    incr index
  }
  if {$index} {
    incr split_leaves
  }
}
set moved_leaves [llength $leaf_buffers]

# Walk a clock from its port through the tree's buffers and inverters. The
# leaves are the nets that reach registers; a clock gate ends the walk.
proc tree_nets {port_net} {
  set found {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set reaches_register 0
    foreach iterm [loads $net] {
      set name [[[$iterm getInst] getMaster] getName]
      if {[is_buffer [$iterm getInst]]} {
        set out [output_iterm [$iterm getInst]]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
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

# SRAM CLOCK BUFFERS
# Each SRAM clock pin gets its own buffer at the pin, fed from the register
# tree one level above the leaves, so that it sits at the same depth as the
# register leaf buffers. Where no leaf buffer lies within 30 um of the pin
# (the weight SRAM is ringed by gated registers), the feed starts one level
# higher with a second buffer beside the nearest branch buffer, instead of
# one long wire that repair would split.
set parents {}
set grandparents {}
foreach net [tree_nets [$block findNet clk]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
      set parent [[input_iterm $leaf_buffer] getNet]
      dict lappend parents [$parent getName] [center [$leaf_buffer getBBox]]
    }
  }
}
dict for {name locations} $parents {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      set branch_buffer [$iterm getInst]
      set grandparent [[input_iterm $branch_buffer] getNet]
      dict lappend grandparents [$grandparent getName] [center [$branch_buffer getBBox]]
    }
  }
}

proc nearest {candidates x y} {
  set best ""
  set best_location {}
  set best_distance 0
  dict for {name locations} $candidates {
    foreach location $locations {
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_location $location
        set best_distance $distance
      }
    }
  }
  list $best $best_location $best_distance
}

set ram_buffers {}
set index 0
foreach iterm $rams {
  set ram [$iterm getInst]
  lassign [center [$iterm getBBox]] x y
  lassign [nearest $parents $x $y] tap location distance
  set feed 0
  if {$distance > 30 * $dbu} {
    lassign [nearest $grandparents $x $y] tap location distance
    set feed 1
  }
  if {$tap eq ""} {
    error "cts: no register tree net for [$ram getName]"
  }
  $iterm connect [$block findNet $tap]

  set box [$ram getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {double([$box xMin]) / $dbu - 2.0}]
  } else {
    set buffer_x [expr {double([$box xMax]) / $dbu + 2.0}]
  }
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_$::env(PRIMARY_TAG) -load_pins [get_pins [$ram getName]/clk] \
    -location [list $buffer_x [expr {double($y) / $dbu}]] \
    -buffer_name sram_clk_buffer$index -net_name sram_clk_net$index
  if {$feed} {
    set pin_buffer [[$iterm getNet] getName]
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set pin_buffer [[$driver getInst] getName]
      }
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_$::env(PRIMARY_TAG) -load_pins [get_pins $pin_buffer/A] \
      -location [lmap value $location {expr {double($value) / $dbu}}] \
      -buffer_name sram_clk_feed$index -net_name sram_clk_feed_net$index
  }
  lappend ram_buffers [format "SRAM %s: %s on %s, tap %.1f um from the pin" \
    [$ram getName] [expr {$feed ? "pin and feed buffers" : "pin buffer"}] $tap [expr {double($distance) / $dbu}]]
  incr index
}
puts [join $ram_buffers \n]

detailed_placement

# GATED BRANCH BALANCING
# The tree builder balances the gated branches coarsely. After it the
# registers of the early gates arrived up to 190 ps ahead of those they
# feed, which cost the correlator 100 ps of setup at SS after global
# routing. Buffers between each early gate and its branch bring its
# registers towards the late end of the tree. A buffer there takes 35 to
# 55 ps at SS, so each round adds only whole steps of 40 ps and never
# overshoots. The buffers sit behind the gate, where they switch only while
# it is open. Ahead of the gate they ran in every cycle; the gate's enable
# now meets its setup at a clock up to 320 ps earlier, which its one-flop
# path leaves room for.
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
    for {set index 0} {$index < min($buffers, 8)} {incr index} {
      set x [expr {double([lindex $location 0]) / $dbu}]
      set y [expr {double([lindex $location 1]) / $dbu}]
      set gated_net [get_nets [[[$inst findITerm GCLK] getNet] getName]]
      insert_buffer -buffer_cell $balance_cell -net $gated_net -location [list $x $y] \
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
# control tree arrives within 10 ps of the core tree at SS. The gap at FF is
# only printed here; the ECO stage sizes the port's pad for both corners.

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

# A pad buffer moves the gap in steps of 35 to 55 ps, so the last one is
# sized for the smallest gap at SS.
if {$pads} {
  set last_pad [[lindex [loads [[$block findBTerm ctl_clk] getNet]] 0] getInst]
  set best_master [$last_pad getMaster]
  set best_gap [expr {abs([arrival_gap slow])}]
  foreach size {BUFx2 BUFx3 BUFx5 BUFx6f BUFx8 BUFx12} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$::env(PRIMARY_TAG)]
    $last_pad swapMaster $master
    estimate_parasitics -placement
    set gap [expr {abs([arrival_gap slow])}]
    if {$gap < $best_gap} {
      set best_master $master
      set best_gap $gap
    }
  }
  $last_pad swapMaster $best_master
  estimate_parasitics -placement
}
set gap_slow [arrival_gap slow]
set gap_fast [arrival_gap fast]
puts [format "control tree after %d pad buffers: core minus control %.1f ps at SS, %.1f ps at FF" $pads $gap_slow $gap_fast]

# TIMING REPAIR
# Port budgets follow the mean arrival, so the constraints are read again
# now that the tree exists. scan_en is left free for every repair, so that
# its tree is repaired and the shift paths through the scan inputs get hold
# buffers, and is held low again afterwards.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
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
puts $skew_report [format "control pad buffers: %d, the last one %s" $pads [expr {$pads ? [$best_master getName] : "none"}]]
puts $skew_report [format "clock gates moved to their registers: %d" $moved_gates]
puts $skew_report [format "leaf buffers moved to their registers: %d, split across a macro: %d, added for registers on branch nets: %d" $moved_leaves $split_leaves $hung_leaves]
puts $skew_report [format "scan enable tree: %d test enables, %d old buffers removed" [llength $enables] [llength $old_buffers]]
puts $skew_report [join $enable_tree \n]
puts $skew_report [join $ram_buffers \n]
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
