# Snowbrush-BRX routing of the repaired design
source flow/common.tcl

# Read the repaired placement
# The router needs no timing views, as in the routing stage.
read_db $build_dir/7_eco_placed.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route the nets that the repair freed or added
# On nets that keep their wires the router works incrementally, so only the
# nets without wires are routed. With every net routed the wires stand as
# they are.
set markers 0
if {![design_is_routed]} {
  detailed_route -output_drc $build_dir/reports/7_eco_drc.rpt -verbose 1
  set markers [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $build_dir/reports/7_eco_antenna.rpt]
  if {$antenna_nets > 0} {
    repair_antennas -iterations 5
    detailed_route -output_drc $build_dir/reports/7_eco_drc.rpt -verbose 1
    set markers [drt::detailed_route_num_drvs]
  }
} else {
  puts "every net is routed, nothing to reroute"
}
global_connect

# Stop on open nets and routing violations
# A net without guides gets no wires and no violation, so the design is
# checked for open nets as well. The database is kept under another name,
# so a repair can start from it.
if {![design_is_routed -verbose]} {
  write_db $build_dir/7_eco_open.odb
  error "the repair left nets without wires"
}
if {$markers > 0} {
  write_db $build_dir/7_eco_markers.odb
  error "the repair left $markers routing violations, see $build_dir/reports/7_eco_drc.rpt"
}
save_stage 7_eco
