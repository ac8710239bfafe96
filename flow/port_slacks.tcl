# Worst port slacks of the block itself, per interface, at one corner a
# session, from the final database, the views' SPEF and the functional
# constraints with their driving cell and loads. The integration notes set
# these beside the margins that the timing models give, to show how far the
# models differ from the block's own timing.
#
# Environment: PORT_LIBS (the kit's and the SRAMs' Liberty of the corner),
# FINAL_DB, PORT_SPEF, SDC_FILE, PORT_CORNER (name printed), PORT_REPORT, and
# PORT_DRIVING_CELL=0 to time the inputs without the constraints' driving
# cell, as the timing models are written (the default is 1).
# Every line of the report is "interface check slack_ps port"; an interface
# with no timed path fails the script.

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
set driving_cell [expr {[info exists ::env(PORT_DRIVING_CELL)] ? $::env(PORT_DRIVING_CELL) : 1}]
if {$driving_cell ni {0 1}} {
  error "port_slacks: PORT_DRIVING_CELL is '$driving_cell', not 0 or 1"
}
set ::krh_no_driving_cell [expr {!$driving_cell}]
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
puts $report "# corner $::env(PORT_CORNER), driving cell on the inputs $driving_cell: interface check slack_ps port"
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
