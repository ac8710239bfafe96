# Trace of the difference between the timing models that OpenSTA's model
# writer gives and the block's own port timing, on a few inputs of each
# interface, at one corner a session (make model-trace). Not a sign-off part:
# flow/model_trace.py sums the parts for the run record.
#
# TRACE_STATE names the constraints' state:
#   full       the functional constraints as signed off: driving cell on every
#              input (clock ports too), derates, port budgets from the
#              reference register
#   nodriver   no driving cell, as the model writer is run
#   noderate   no driving cell and no derates
# Each session times the sample ports' worst setup and hold path of each
# edge at the port; TRACE_ENDPOINTS (from the full session) makes the other
# states time the same endpoints.
#
# Output lines (TRACE_OUT), times in ps:
#   clock NAME MEAN EARLY LATE REF_EARLY REF_LATE
#   path PORT CHECK EDGE ENDPOINT SLACK DRIVE DATA LIBRARY CAPTURE_CLOCK CRPR LAUNCH CAPTURE
# with the fields of flow/port_slacks.tcl, CRPR the timer's clock
# reconvergence pessimism removal on the path (from the path's required time,
# capture clock, uncertainty and library time).
#
# Environment: PORT_LIBS, FINAL_DB, PORT_SPEF, SDC_FILE, TRACE_STATE,
# TRACE_OUT, TRACE_ENDPOINTS (optional), TRACE_PORTS.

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
set state $::env(TRACE_STATE)
if {$state ni {full nodriver noderate}} {
  error "model_trace: unknown state '$state'"
}
set ::krh_no_driving_cell [expr {$state ne "full"}]
read_sdc $::env(SDC_FILE)
if {$state eq "noderate"} {
  # Later derates replace the constraints' ones.
  set_timing_derate -early -cell_delay 1.0
  set_timing_derate -late -cell_delay 1.0
  set_timing_derate -early -net_delay 1.0
  set_timing_derate -late -net_delay 1.0
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
}
set_operating_conditions -analysis_type on_chip_variation

proc ps {seconds} {
  expr {$seconds * 1e12}
}

set out [open $::env(TRACE_OUT) w]
puts $out "# state $state (flow/model_trace.tcl), times in ps"
foreach clock {clk ctl_clk} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set early {}
  set late {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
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
  set reference [lsort -unique $reference]
  if {[llength $reference] != 1} {
    error "model_trace: [llength $reference] reference registers for $clock"
  }
  puts $out [format "clock %s %.3f %.3f %.3f %.3f %.3f" $clock [mean_clock_arrival $clock] $early $late \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}

# Endpoints of the full state's paths, "path PORT CHECK EDGE ENDPOINT ..."
set endpoints {}
if {[info exists ::env(TRACE_ENDPOINTS)] && $::env(TRACE_ENDPOINTS) ne ""} {
  set file [open $::env(TRACE_ENDPOINTS)]
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "path"} {
      dict set endpoints [join [lrange $words 1 3]] [lindex $words 4]
    }
  }
  close $file
  if {![dict size $endpoints]} {
    error "model_trace: no paths in $::env(TRACE_ENDPOINTS)"
  }
}

foreach name $::env(TRACE_PORTS) {
  set port [get_ports $name]
  if {$port eq ""} {
    error "model_trace: no port $name"
  }
  foreach {check delay} {setup max hold min} {
    foreach edge {rise fall} {
      set key "$name $check $edge"
      if {[dict size $endpoints] && ![dict exists $endpoints $key]} {
        error "model_trace: no endpoint for $key"
      }
      # The worst path to every endpoint; the full state takes the worst of
      # all, the others the full state's endpoint.
      set paths [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100000 \
                   -endpoint_path_count 1 -sort_by_slack]
      set worst {}
      foreach path $paths {
        if {[$path is_path_delay]} {
          continue
        }
        if {[dict size $endpoints]} {
          if {[get_full_name [$path pin]] eq [dict get $endpoints $key]} {
            set worst $path
            break
          }
        } elseif {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq {}} {
        error "model_trace: no $check path from $name ($edge)"
      }
      set points [get_property $worst points]
      set external [get_property [lindex $points 0] arrival]
      set inside [get_property [lindex $points 1] arrival]
      set arrival [get_property [lindex $points end] arrival]
      set endpoint [get_full_name [get_property [lindex $points end] pin]]
      # CRPR: the timer's report of the path gives it on a line of its own.
      sta::redirect_string_begin
      sta::report_path_end $worst
      set report [sta::redirect_string_end]
      set crpr 0.0
      if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $report -> crpr]} {
      } else {
        error "model_trace: no clock reconvergence pessimism line in the path from $name"
      }
      puts $out [format "path %s %s %s %s %.3f %.3f %.3f %.3f %.3f %.3f %s %s" $name $check $edge $endpoint \
        [get_property $worst slack] [expr {$inside - $external}] [expr {$arrival - $inside}] [ps [$worst margin]] \
        [ps [$worst target_clk_delay]] $crpr [get_name [get_property $worst startpoint_clock]] \
        [get_name [get_property $worst endpoint_clock]]]
    }
  }
}
close $out
puts "model_trace: $::env(TRACE_OUT) written"
