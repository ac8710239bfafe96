set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)

# READ
read_db $build/5_grt.odb
source flow/corners.tcl
if {![grt::have_routes]} {
  error "route: the database has no global routes"
}

# DETAILED ROUTE
set route_args [list -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each repair inserts diodes and routes again, at most three times.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_route_antennas.txt

# RESULT
if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}
report_design_area
write_db $build/5_route.odb
