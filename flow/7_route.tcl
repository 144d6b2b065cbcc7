# Snowbrush-BRX routing
source flow/common.tcl

# Read the globally routed design
# The router needs no timing views. Without them the session holds 1.7 GB
# less while the router climbs to its peak.
read_db $build_dir/7_global.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Repair antennas on the global routes
# The kit's technology LEF carries no antenna rules, so this finds nothing
# unless the LEF changes.
set antenna_nets [check_antennas -report_file $build_dir/reports/7_antenna_global.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement -verbose
}

# Route in detail
detailed_route -output_drc $build_dir/reports/7_route_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]

# Repair antennas left on the wires
set antenna_nets [check_antennas -report_file $build_dir/reports/7_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5
  detailed_route -output_drc $build_dir/reports/7_route_drc.rpt -verbose 1
  set markers [drt::detailed_route_num_drvs]
}

# Keep the routed design
# Violations that the router leaves are reported and judged by the sign-off
# checks, so a dirty design can still be taken to the GDS.
save_stage 7_route
write_def $build_dir/7_route.def
if {$markers > 0} {
  puts "WARNING: detailed routing left $markers violations, see $build_dir/reports/7_route_drc.rpt"
} else {
  puts "detailed routing finished clean"
}
