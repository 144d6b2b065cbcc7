# Snowbrush-BRX ECO 1 detailed routing
source flow/settings.tcl
set_thread_count $thread_count

foreach name {ECO_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco1_route: set $name"
  }
}
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/eco1_global.odb

# Route in detail
# The router keeps the wires of every other net and connects the pins of
# the rerouted ones.
detailed_route -output_drc $eco_dir/reports/eco1_route_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]

# Repair antennas left on the wires
set antenna_nets [check_antennas -report_file $eco_dir/reports/eco1_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5
  detailed_route -output_drc $eco_dir/reports/eco1_route_drc.rpt -verbose 1
  set markers [drt::detailed_route_num_drvs]
}

# Keep the changed database
write_db $eco_dir/7_eco.odb
if {$markers > 0} {
  error "eco1_route: detailed routing left $markers violations, see $eco_dir/reports/eco1_route_drc.rpt"
}
puts "eco1_route: routed clean"
