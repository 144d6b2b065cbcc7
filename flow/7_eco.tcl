# Snowbrush-BRX repair of the routed design
source flow/common.tcl

# Read the slow and fast views
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $liberty_files $macro_liberty_files] {
  read_liberty -corner slow $library
  read_liberty -corner fast [string map {_SS_ _FF_} $library]
}
read_db $build_dir/7_route.odb
rename_clashing_instances
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Read the routed parasitics
# They come from a session of their own, because extraction rewrites the
# wires it measures and the router then finds them broken. In r08 and r09
# that made the repair's detailed routing diverge.
read_spef -corner slow $build_dir/7_route.spef
read_spef -corner fast $build_dir/7_route.spef

# Report the routed slack
sta::redirect_file_begin $build_dir/reports/7_eco_timing.rpt
puts "== routed, extracted parasitics"
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 1 -format end -digits 1
  report_checks -scenes $scene -path_delay min -group_path_count 1 -format end -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts [exec cat $build_dir/reports/7_eco_timing.rpt]

# Record each net's pins, their cells and places
# Only the nets whose pins change, move or change cell lose their wires
# below. A resized cell's pins have other shapes, which old wires miss.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

# Stop here when the extracted design already meets its limits
# The stage then passes the routed database on unchanged.
set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 0}]
set electrical_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "routed design: setup miss $setup_miss, hold miss $hold_miss, $electrical_miss electrical pins"
if {!$setup_miss && !$hold_miss && $electrical_miss == 0} {
  puts "nothing to repair"
  save_stage 7_eco
  exit
}

# Remember each cell's master
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted parasitics
# Changed nets are estimated from their global routes until they are routed.
# The reserve on each layer is the global routing stage's.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_global_routing_layer_adjustment M6 0.0
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -verbose
repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose

# Count the changed cells
# A repair of more than a few hundred cells belongs to the global route
# stage, since routing that many changes again disturbs the whole layout.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  }
}
puts "repair changed [llength $changed_cells] cells"
if {[llength $changed_cells] > $eco_max_cells} {
  error "the repair changed [llength $changed_cells] cells, more than $eco_max_cells"
}

# Legalize only the new and resized cells
# Every other cell is locked while the placer runs, so no routed wire moves
# with it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Free the wires of every changed net
set after [net_signatures]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "rerouting $changed changed nets"
global_route -end_incremental

# Route the changed nets
# On nets that keep their wires the router works incrementally, so only the
# freed and new nets are routed.
detailed_route -output_drc $build_dir/reports/7_eco_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $build_dir/reports/7_eco_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5
  detailed_route -output_drc $build_dir/reports/7_eco_drc.rpt -verbose 1
  set markers [drt::detailed_route_num_drvs]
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
