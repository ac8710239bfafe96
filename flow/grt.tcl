set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)

# READ
read_db $build/5_cts.odb
source flow/corners.tcl

# GLOBAL ROUTE
# An overflow fails the stage, after the database and the congestion report
# are written for reading.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
pin_access
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $reports/5_grt_congestion.rpt
if {[file exists $reports/5_grt_congestion.rpt] && [file size $reports/5_grt_congestion.rpt] > 0} {
  write_db $build/5_grt_failed.odb
  error "grt: global routing left overflow, see $reports/5_grt_congestion.rpt"
}

# REPAIR
# Repair skips nets under case analysis, so scan_en is left free for each
# repair and held low again afterwards.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_design.rpt

estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_timing.rpt
foreach report [glob -nocomplain $reports/5_grt_congestion_*.rpt] {
  if {[file size $report] > 0} {
    write_db $build/5_grt_failed.odb
    error "grt: incremental routing left overflow, see $report"
  }
}

# ANTENNAS
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $reports/5_grt_antennas.txt

# REPORTS
estimate_parasitics -global_routing
sta::redirect_file_begin $reports/5_grt_timing.txt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end
}
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $build/5_grt.odb
