foreach lib $::env(WRAPPER_LIBS) {
  read_liberty $lib
}
read_liberty -max $::env(WRAPPER_MAX_VIEW)
set cell [get_lib_cells -quiet */$::env(DESIGN_TOP)]
if {[llength $cell] != 1} {
  error "views_sta: [llength $cell] cells $::env(DESIGN_TOP) after reading $::env(WRAPPER_MAX_VIEW)"
}
read_liberty -min $::env(WRAPPER_MIN_VIEW)

# OpenSTA does not warn when the min view has no cell of the max view's name;
# it times hold with the max view instead.
if {[llength [get_lib_cells -quiet */$::env(DESIGN_TOP)]] != 2} {
  error "views_sta: no cell $::env(DESIGN_TOP) in $::env(WRAPPER_MIN_VIEW)"
}

# WRAPPER NETLIST
# One instance of the block, with every pin of the max view on a port of the
# same name
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set bits {}
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
      lappend bits $bit
    }
    $members finish
    set range "\[[lindex $bits 0]:[lindex $bits end]\] "
  }
  lappend declarations "[sta::liberty_port_direction $port] $range$name"
  lappend connections ".$name\($name\)"
}
$ports finish

set file [open $::env(WRAPPER_NETLIST) w]
puts $file "module chip ([join [lmap declaration $declarations {lindex $declaration end}] {, }]);"
foreach declaration $declarations {
  puts $file "  $declaration;"
}
puts $file "  $::env(DESIGN_TOP) block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $::env(WRAPPER_NETLIST)
link_design chip

# CLOCKS
create_clock -name clk -period 937.5 -waveform {0 468.75} [get_ports clk]
create_clock -name ctl_clk -period 1875.0 -waveform {0 937.5} [get_ports ctl_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
set_clock_uncertainty -setup 56.0 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ctl_clk]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ctl_clk] -setup 76.0
set_clock_uncertainty -from [get_clocks ctl_clk] -to [get_clocks clk] -setup 48.0
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ctl_clk] -hold 28.0
set_clock_uncertainty -from [get_clocks ctl_clk] -to [get_clocks clk] -hold 28.0

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The model's arcs are the block's own timing with these derates already in,
# so the model stays at 1.0. Derated again, every clock-to-output would lose
# another 5%.
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$::env(DESIGN_TOP)]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$::env(DESIGN_TOP)]

# NEIGHBOURS' CLOCK
# The neighbours' registers are clocked at the block's mean insertion delay
# after its clock pin: the mean register arrival of the block's own port
# timing less the mid delay of the clock port's driving cell.
set file [open $::env(BLOCK_ARCS)]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "clock"} {
    lassign $line -> clock mean early late
    set insertion($clock) [expr {$mean - ($early + $late) / 2.0}]
  }
}
close $file
foreach clock {clk ctl_clk} {
  if {![info exists insertion($clock)]} {
    error "views_sta: no clock line for $clock in $::env(BLOCK_ARCS)"
  }
}

# PORT DELAYS
# The specification's budgets, counted from the neighbours' clock, with the
# block's clock pin as reference. The min delay is added to the max delay's
# entry, as in the block's constraints: OpenSTA can crash later in a session
# in which a delay that names a reference pin was replaced.
proc budget {clock budget inputs outputs} {
  set pin [get_pins block/$clock]
  set offset $::insertion($clock)
  if {$inputs ne {}} {
    set_input_delay -clock $clock -reference_pin $pin -max [expr {$offset + $budget}] $inputs
    set_input_delay -clock $clock -reference_pin $pin -min -add_delay $offset $inputs
  }
  if {$outputs ne {}} {
    set_output_delay -clock $clock -reference_pin $pin -max [expr {$budget - $offset}] $outputs
    set_output_delay -clock $clock -reference_pin $pin -min -add_delay [expr {-$offset}] $outputs
  }
}

# Match streams on clk
budget clk 420.0 [get_ports -quiet -filter "direction == input" match_*] \
  [get_ports -quiet -filter "direction == output" match_*]

# AXI4 read master on clk
budget clk 375.0 [get_ports -quiet -filter "direction == input" m_axi_*] \
  [get_ports -quiet -filter "direction == output" m_axi_*]

# NoC pass-through on clk
budget clk 470.0 [get_ports -quiet noc_in*] [get_ports -quiet noc_out*]

# AXI4-Lite slave on ctl_clk
budget ctl_clk 750.0 [get_ports -quiet -filter "direction == input" s_axil_*] \
  [get_ports -quiet -filter "direction == output" s_axil_*]

# Scan ports, with the match streams' budget in func
budget clk 420.0 [get_ports -quiet scan_in*] [get_ports -quiet scan_out*]

# RESETS
budget clk 0.0 [get_ports -quiet rst_n] {}
budget ctl_clk 0.0 [get_ports -quiet ctl_rst_n] {}
set_max_delay -ignore_clock_latency 937.5 -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# WORST PATHS
# This also brings the timing up to date. OpenSTA crashes on a pin's
# arrival that is asked for before.
report_checks -path_delay min_max -fields {slew cap input_pins} -digits 3

# EVERY PORT ARC
# Lines as in the block's per-arc report (flow/port_slacks.tcl), times in ps:
#   clock NAME EARLY LATE INSERTION
#     early and late arrival at the block's clock pin, and the insertion
#     delay after it at which the neighbours are clocked
#   input PORT RF CHECK CAPTURE LAUNCH SLACK DRIVE ARC CAPTURE_CLOCK
#     DRIVE from the external arrival to the block's pin, ARC the setup or
#     hold arc as the timer read it, CAPTURE_CLOCK the clock at the pin
#   output PORT RF CHECK LAUNCH CAPTURE SLACK ARRIVAL
#   excluded PORT RF CHECK REASON
#   end PATHS
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

set arcs [open $::env(WRAPPER_ARCS) w]
puts $arcs "# OpenSTA [sta::version], corner $::env(WRAPPER_CORNER), $::env(WRAPPER_MAX_VIEW) read -max,\
  $::env(WRAPPER_MIN_VIEW) read -min, [join $::env(WRAPPER_LIBS) {, }], wrapper $::env(WRAPPER_NETLIST)"
foreach clock {clk ctl_clk} {
  set pin [get_pins block/$clock]
  puts $arcs [format "clock %s %.3f %.3f %.3f" $clock [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] $insertion($clock)]
}

set counted 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ctl_clk}} {
    continue
  }
  set direction [get_property $port direction]
  set timed 0
  foreach rf {rise fall} {
    foreach {check delay} {setup max hold min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
      }
      set seen {}
      foreach path $paths {
        set slack [get_property $path slack]
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {![string is double -strict $slack] || $launch eq "" || $capture eq ""} {
          continue
        }
        set launch [get_name $launch]
        set capture [get_name $capture]
        set timed 1
        if {[$path is_path_delay]} {
          puts $arcs "excluded $name $rf $check path delay bound to $capture"
          continue
        }
        if {[dict exists $seen "$launch $capture"]} {
          continue
        }
        dict set seen "$launch $capture" 1
        set points [get_property $path points]
        if {$direction eq "input"} {
          if {[llength $points] != 2 || [get_full_name [get_property [lindex $points 1] pin]] ne "block/$name"} {
            error "views_sta: the $check path from $name does not end at the block's pin"
          }
          set external [get_property [lindex $points 0] arrival]
          set inside [get_property [lindex $points 1] arrival]
          puts $arcs [format "input %s %s %s %s %s %.3f %.3f %s %s" $name $rf $check $capture $launch $slack \
            [expr {$inside - $external}] [ps [$path margin]] [ps [$path target_clk_delay]]]
        } else {
          if {[llength $points] != 2 || [get_full_name [get_property [lindex $points 0] pin]] ne "block/$name"} {
            error "views_sta: the $check path to $name does not start at the block's pin"
          }
          puts $arcs [format "output %s %s %s %s %s %.3f %.3f" $name $rf $check $launch $capture $slack \
            [get_property [lindex $points end] arrival]]
        }
        incr counted
      }
    }
  }
  if {!$timed} {
    puts $arcs "excluded $name - - no timed path"
  }
}
puts $arcs "end $counted"
close $arcs
puts "views_sta: $::env(WRAPPER_ARCS) written, $counted port paths"
