# Snowbrush-BRX global routing and repair
source flow/common.tcl

# Read the slow and fast views
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $liberty_files $macro_liberty_files] {
  read_liberty -corner slow $library
  read_liberty -corner fast [string map {_SS_ _FF_} $library]
}
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route globally
# Each layer keeps a quarter of its tracks in reserve, as the platform sets
# it, except M6, the only horizontal layer over the macros. Overflow stops
# the stage here rather than in detailed routing.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_global_routing_layer_adjustment M6 0.0
pin_access
set congestion_report $build_dir/reports/7_congestion.rpt
if {[catch {global_route -congestion_iterations 50 \
      -congestion_report_file $congestion_report -verbose} message]} {
  write_db $build_dir/7_global_failed.odb
  error "global routing overflowed, see $congestion_report: $message"
}
puts "global routing finished without overflow"
estimate_parasitics -global_routing

# Report the worst path of each clock at each corner
proc report_global {title} {
  global build_dir
  sta::redirect_file_append_begin $build_dir/reports/7_global_timing.rpt
  puts "== $title"
  foreach scene {slow fast} {
    puts "$scene corner"
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end -digits 1
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end -digits 1
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
  sta::redirect_file_end
}
file delete $build_dir/reports/7_global_timing.rpt
report_global "global routes, before repair"

# Repair slew, capacitance and fanout on the global routes
# The margins leave room for the difference between these estimates and the
# extracted wires, against the slow corner's 320 ps and 23.04 fF.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Route again from scratch before the timing repair
# In run r22 the second incremental session stopped at its first reroute
# with GRT-0229, an edge usage of 65,535, which is a count gone below zero.
# A full route clears the incremental state and takes under a minute.
global_route -congestion_iterations 50 -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# Repair setup, then hold at both corners, on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100 -skip_last_gasp
repair_hold $route_hold_margin_ps
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_global "global routes, after repair"
puts [exec cat $build_dir/reports/7_global_timing.rpt]

# Go on to detailed routing only with timing nearly met
# A core_clk setup miss of more than the gate on the global routes stops the
# flow here, since detailed routing takes hours and the routed repair cannot
# close a large miss. A hold miss of a few ps is left to the routed repair.
# A stopped stage keeps its database under another name, because make
# deletes the target of a failed stage.
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "global route: setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]
if {$setup_wns < -$route_setup_gate_ps || $hold_wns < -$route_hold_gate_ps} {
  write_db $build_dir/7_global_unmet.odb
  error [format "setup WNS %.1f ps (gate -%.1f) or hold WNS %.1f ps (gate -%.1f) on the global routes" \
    $setup_wns $route_setup_gate_ps $hold_wns $route_hold_gate_ps]
}
write_db $build_dir/7_global.odb
