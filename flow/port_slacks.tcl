# The block's own port timing at one corner a session, from the final
# database, the views' SPEF and the functional constraints with their driving
# cell (BUFx4 on every input, the clock ports too) and their 5 fF loads.
#
# Two reports:
# - PORT_REPORT: the worst slack of each interface and check, "interface
#   check slack_ps port". The integration notes set these beside the margins
#   that the timing models give.
# - PORT_ARCS: the worst path of every port, transition at the port, check
#   and pair of clocks, with the parts of the path that a timing model arc is
#   made of (flow/view_arcs.py writes and checks the models' port arcs from
#   them). Lines, all times in ps:
#     clock NAME MEAN EARLY LATE REF_EARLY REF_LATE SLEW_RISE SLEW_FALL
#       mean register clock arrival (signoff's mean_clock_arrival), the clock
#       port's early and late arrival at its loads (the driving cell's
#       delay), the early and late arrival at the reference register of the
#       port budgets, and the late slew at the clock port
#     input PORT RF CHECK CAPTURE LAUNCH SLACK DRIVE DATA LIBRARY CAPTURE_CLOCK
#       RF is the data edge at the port; DRIVE the delay from the external
#       arrival to the first pin inside (driving cell and port wire); DATA
#       from there to the register; LIBRARY the setup or hold time; and
#       CAPTURE_CLOCK the capturing register's clock arrival
#     output PORT RF CHECK LAUNCH CAPTURE SLACK ARRIVAL
#       ARRIVAL is the data arrival at the port, clock latency included
#     excluded PORT REASON
#
# Environment: PORT_LIBS (the kit's and the SRAMs' Liberty of the corner),
# FINAL_DB, PORT_SPEF, SDC_FILE, PORT_CORNER (name printed), PORT_REPORT,
# PORT_ARCS. An interface with no timed path, a port of an interface with no
# path, a reference register that cannot be found or a path that has not the
# expected shape fails the script. A port without any timed path is listed as
# excluded; flow/view_arcs.py fails where a model has an arc for it.

suppress_message STA 1212
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
set divider [lindex [exec grep -m1 DIVIDER $::env(PORT_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(PORT_SPEF)
sta::set_path_divider /
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_operating_conditions -analysis_type on_chip_variation

# Interfaces as in the integration notes' port tables. Scan chains 0 to 22
# run on clk, chain 23 on ctl_clk.
set clk_chains {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend clk_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set interfaces [list \
  {match_input_stream {match_in_*}} \
  {match_output_stream {match_out_*}} \
  {axi4_read_master {m_axi_*}} \
  {noc_pass_through {noc_in* noc_out*}} \
  {axi4_lite_slave {s_axil_*}} \
  [list scan_clk_chains $clk_chains] \
  {scan_ctl_clk_chain {scan_in[23] scan_out[23]}}]

# Worst slack of the paths from (or to) the given ports; an empty list when
# no path is timed
proc worst_path {direction ports delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || [string is double -strict $slack] == 0} {
      continue
    }
    if {$direction eq "input"} {
      set port [get_full_name [get_property $path startpoint]]
    } else {
      set port [get_full_name [get_property $path endpoint]]
    }
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack $port]
    }
  }
  return $worst
}

set report [open $::env(PORT_REPORT) w]
puts $report "# corner $::env(PORT_CORNER), driving cell on the inputs: interface check slack_ps port"
set missing {}
foreach interface $interfaces {
  lassign $interface name patterns
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  # Checks: input setup and hold, output setup and hold
  foreach {direction ports} [list input $inputs output $outputs] {
    if {$ports eq {}} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      set worst [worst_path $direction $ports $delay]
      if {$worst eq {}} {
        lappend missing "$name $direction $check"
        continue
      }
      lassign $worst slack port
      # The path's slack property is in the timer's user unit, the kit's
      # picosecond.
      puts $report [format "%s %s_%s %.1f %s" $name $direction $check $slack $port]
    }
  }
}
close $report
if {$missing ne {}} {
  error "port_slacks: no timed path for: [join $missing {, }]"
}
puts "port_slacks: $::env(PORT_REPORT) written"

# EVERY PORT ARC
# Times of the timer's objects below are in seconds and are written in ps.
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

set arcs [open $::env(PORT_ARCS) w]
puts $arcs "# corner $::env(PORT_CORNER), driving cell on the inputs, times in ps (flow/port_slacks.tcl)"

# Clocks: the mean arrival, the clock port's driving cell and the reference
# register of the port budgets, which the constraints name through signoff's
# at_mean_arrival
foreach clock {clk ctl_clk} {
  # The timer gives no net of a top port, so the database names it.
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if {$loads eq {}} {
    error "port_slacks: the clock port $clock drives no pin"
  }
  # Early and late at the load that the clock reaches last
  set early {}
  set late {}
  foreach pin $loads {
    set pin_late [get_property $pin arrival_max_rise]
    if {$late eq {} || $pin_late > $late} {
      set late $pin_late
      set early [get_property $pin arrival_min_rise]
    }
  }
  set reference {}
  foreach key [array names ::clock_arrival::chosen "$clock,*"] {
    lappend reference $::clock_arrival::chosen($key)
  }
  if {[llength [lsort -unique $reference]] != 1} {
    error "port_slacks: [llength $reference] reference registers for $clock in the constraints"
  }
  set reference [lindex $reference 0]
  set port_pin [sta::get_port_pin [get_ports $clock]]
  puts $arcs [format "clock %s %.3f %.3f %.3f %.3f %.3f %.3f %.3f" $clock [mean_clock_arrival $clock] \
    $early $late [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] \
    [get_property $port_pin slew_max_rise] [get_property $port_pin slew_max_fall]]
}

# Worst path of each capture clock (inputs) or launch clock (outputs) for
# one port, edge at the port and check
proc port_paths {direction port rf delay} {
  if {$direction eq "input"} {
    return [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1000 \
              -endpoint_path_count 1 -sort_by_slack]
  }
  return [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 1000 \
            -endpoint_path_count 1 -sort_by_slack]
}

set counted 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in {clk ctl_clk}} {
    continue
  }
  set timed 0
  foreach rf {rise fall} {
    foreach {check delay} {setup max hold min} {
      set seen {}
      foreach path [port_paths $direction $port $rf $delay] {
        set slack [get_property $path slack]
        if {$slack eq "" || ![string is double -strict $slack]} {
          continue
        }
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch eq "" || $capture eq ""} {
          continue
        }
        set launch [get_name $launch]
        set capture [get_name $capture]
        if {[$path is_path_delay]} {
          # A set_max_delay bound, as on the reset ports: no clocked arc
          puts $arcs "excluded $name $rf $check path delay bound to $capture"
          set timed 1
          continue
        }
        # The worst path of a pair of clocks comes first.
        if {[dict exists $seen "$launch $capture"]} {
          continue
        }
        dict set seen "$launch $capture" 1
        # Arrivals of the path's points count from the launching edge (the
        # path's data arrival time adds the edge's offset between clocks).
        set points [get_property $path points]
        if {$direction eq "input"} {
          if {[llength $points] < 2 || [get_full_name [get_property [lindex $points 0] pin]] ne $name} {
            error "port_slacks: the $check path from $name does not start at the port"
          }
          set external [get_property [lindex $points 0] arrival]
          set inside [get_property [lindex $points 1] arrival]
          set arrival [get_property [lindex $points end] arrival]
          puts $arcs [format "input %s %s %s %s %s %.3f %.3f %.3f %s %s" $name $rf $check $capture $launch $slack \
            [expr {$inside - $external}] [expr {$arrival - $inside}] [ps [$path margin]] \
            [ps [$path target_clk_delay]]]
        } else {
          if {[get_full_name [get_property [lindex $points end] pin]] ne $name} {
            error "port_slacks: the $check path to $name does not end at the port"
          }
          puts $arcs [format "output %s %s %s %s %s %.3f %.3f" $name $rf $check $launch $capture $slack \
            [get_property [lindex $points end] arrival]]
        }
        set timed 1
        incr counted
      }
    }
  }
  if {!$timed} {
    # Tied outputs, unread inputs and ports held by case analysis
    puts $arcs "excluded $name - - no timed path"
  }
}
close $arcs
puts "port_slacks: $::env(PORT_ARCS) written, $counted port paths"
