# Snowbrush-BRX repair of the routed design
source flow/common.tcl

# Read the slow, fast and typical views
# The typical corner serves the clock slew limit, which holds at TT.
define_corners slow fast typical
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $liberty_files $macro_liberty_files] {
  read_liberty -corner slow $library
  read_liberty -corner fast [string map {_SS_ _FF_} $library]
  read_liberty -corner typical [string map {_SS_ _TT_} $library]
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
read_spef -corner typical $build_dir/7_route.spef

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

# Record each net's pins, their cells' outlines and places
# Only the nets whose pins change, move or change outline lose their wires
# below. A resized cell's pins have other shapes, which old wires miss. The
# kit's threshold-voltage flavours of a cell differ only in their implant
# layers, so a cell swapped to another flavour keeps its wires.
proc footprint {master} {
  global vt_suffix_pattern
  regsub $vt_suffix_pattern $master {} footprint
  return $footprint
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[footprint [[$inst getMaster] getName]]@[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

# Worst slew at a pin in one scene, in ps
proc pin_slew {pin scene} {
  array set keys [list -scenes $scene]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set slew [$vertex slew_scenes_string $transition $scenes max 0 3]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Find the clock nets whose register clock pins are over the clock slew
# target at the typical corner
proc slow_clock_nets {} {
  global clock_slew_target_ps
  set nets [dict create]
  set count 0
  foreach pin [all_registers -clock_pins] {
    incr count
    set slew [pin_slew $pin typical]
    if {$slew > $clock_slew_target_ps} {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
        dict set nets $net $slew
      }
    }
  }
  puts "register clock pins: $count, nets over $clock_slew_target_ps ps at TT: [dict size $nets]"
  return $nets
}
set clock_nets [slow_clock_nets]

# Stop here when the extracted design already meets its limits
# The stage then passes the routed database on unchanged.
set setup_miss [expr {[sta::worst_slack_cmd max] < [expr {$eco_setup_margin_ps * 1e-12}]}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 0}]
set electrical_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "routed design: setup miss $setup_miss, hold miss $hold_miss, $electrical_miss electrical pins,\
  [dict size $clock_nets] clock nets over the slew target"
set clock_miss [expr {$eco_move_clock_drivers && [dict size $clock_nets] > 0}]
if {!$setup_miss && !$hold_miss && $electrical_miss == 0 && !$clock_miss} {
  puts "nothing to repair"
  write_db $build_dir/7_eco_placed.odb
  exit
}

# Remember each cell's master and place
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Swap the cells of each failing path to the fast flavour
# The flavours share outline and pins, so the swap needs no new wires. A
# cell whose pins carry little hold slack at any corner keeps its
# flavour, so that the swap makes no hold miss.
proc fast_flavour {master} {
  global vt_slow_suffix vt_fast_suffix
  if {![string match *$vt_slow_suffix $master]} {
    return ""
  }
  set fast [string range $master 0 end-[string length $vt_slow_suffix]]$vt_fast_suffix
  if {[get_lib_cells -quiet */$fast] eq ""} {
    return ""
  }
  return $fast
}

proc hold_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swapped 0
for {set pass 1} {$pass <= $eco_swap_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin_ps -scenes slow]
  if {[llength $paths] == 0} {
    break
  }

  # Take the paths' cell names before any other timing query: reading hold
  # slack between the paths stopped the timer on an assertion (r11)
  set names {}
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      if {[get_property $pin is_clock]} {
        break
      }
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set path_count [llength $paths]
  unset paths
  set candidates [dict create]
  foreach name [lsort -unique $names] {
    set inst [get_cells $name]
    set fast [fast_flavour [get_property $inst ref_name]]
    if {$fast ne "" && [hold_slack $inst] >= $eco_swap_hold_guard_ps} {
      dict set candidates $name $fast
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name fast} $candidates {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$fast] 0]
  }
  incr swapped [dict size $candidates]
  puts [format "swap pass %d: %d paths under %.1f ps, %d cells swapped, setup %.2f ps, hold %.2f ps" \
    $pass $path_count $eco_setup_margin_ps [dict size $candidates] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
puts "swapped $swapped cells to the fast flavour"

# Swap the drivers of slew and capacitance violators to the fast flavour
# A faster driver sharpens its net's edges without new wires. In r13 three
# buffers added for slew misses of 10 ps needed a detailed routing pass
# over the whole die, which left 153 markers and stopped on a pin without
# access point (DRT-1231). Whatever the swap leaves goes to repair_design.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 2
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

if {$electrical_miss > 0} {
  set violators [electrical_violators]
  set drivers [dict create]
  foreach name $violators {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "electrical violator $name not found"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set fast [fast_flavour [get_property $inst ref_name]]
      if {$fast ne "" && [hold_slack $inst] >= $eco_swap_hold_guard_ps} {
        dict set drivers [get_full_name $inst] $fast
      }
    }
  }
  dict for {name fast} $drivers {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$fast] 0]
  }
  set electrical_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts "electrical violators: [llength $violators] pins, [dict size $drivers] drivers swapped,\
    $electrical_miss pins left, setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}

# Upsize the drivers that the swaps left over a limit
# repair_design cannot estimate a changed net in this session: on the
# folded base (r20, build A) it stopped with RSZ-0074 on a 1 um net. Each
# driver that still drives a violating pin takes the next drive strength of
# its own function and flavour, up to three steps.
proc next_drive {master} {
  global place_dont_use
  set pattern {^(.+)x([0-9]+)(p([0-9]+))?(_ASAP7_75t_S?L)$}
  if {![regexp $pattern $master -> family whole - fraction suffix]} {
    return ""
  }
  set drive [expr {$whole + ($fraction eq "" ? 0.0 : "0.$fraction")}]
  set best ""
  set best_drive 0.0
  foreach cell [get_lib_cells -quiet */${family}x*$suffix] {
    set name [get_property $cell name]
    if {![regexp $pattern $name -> other_family other_whole - other_fraction other_suffix]
        || $other_family ne $family || $other_suffix ne $suffix} {
      continue
    }
    set banned 0
    foreach barred $place_dont_use {
      if {[string match $barred $name]} {
        set banned 1
      }
    }
    set other [expr {$other_whole + ($other_fraction eq "" ? 0.0 : "0.$other_fraction")}]
    if {!$banned && $other > $drive && ($best eq "" || $other < $best_drive)} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

set upsized 0
for {set step 1} {$electrical_miss > 0 && $step <= 3} {incr step} {
  set drivers [dict create]
  foreach name [electrical_violators] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [sta::find_pin $name]] -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set bigger [next_drive [get_property $inst ref_name]]
      if {$bigger ne ""} {
        dict set drivers [get_full_name $inst] $bigger
      }
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name bigger} $drivers {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$bigger] 0]
    incr upsized
  }
  set electrical_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts "upsizing step $step: [dict size $drivers] drivers upsized, $electrical_miss pins left,\
    setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}
set setup_repair [expr {[sta::worst_slack_cmd max] < 0}]
set hold_repair [expr {[sta::worst_slack_cmd min] < 0}]

# Keep the incremental global route open for the changes below
# Changed nets are estimated from their global routes until they are routed.
# The reserve on each layer is the global routing stage's. The session
# routes globally first, since the incremental route builds on routes in
# memory: without them repair_design stopped with RSZ-0074 on the folded
# base (r20, build A), the first design whose swaps left slew to repair.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_global_routing_layer_adjustment M6 0.0
global_route -congestion_iterations 50
global_route -start_incremental

# Move each slow clock net's driver to the middle of its sinks
# A leaf buffer that stands away from its registers drives the whole
# distance on a wire loaded by every clock pin. Moved to the registers'
# centroid, the long wire carries the one buffer input instead. The move
# is off (eco_move_clock_drivers in the settings): in r11 the rerouting of
# the moved driver's two nets kept 119 spacing markers on M1 and M2 through
# two 19-minute passes and then stopped on a pin without access point
# (DRT-1231) on a net it had not changed.
if {!$eco_move_clock_drivers} {
  dict for {name slew} $clock_nets {
    puts [format "clock net %s: %.1f ps at TT, driver not moved" $name $slew]
  }
  set clock_nets [dict create]
}
dict for {name slew} $clock_nets {
  set net [$block findNet $name]
  set driver NULL
  set x 0
  set y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
  }
  if {$driver eq "NULL" || $sinks == 0} {
    error "clock net $name has no driving cell or no sinks"
  }
  set master [$driver getMaster]
  set x [expr {$x / $sinks - [$master getWidth] / 2}]
  set y [expr {$y / $sinks - [$master getHeight] / 2}]
  puts [format "clock net %s: %.1f ps at TT, %d sinks, %s moved from %s to %s" $name $slew $sinks \
    [$driver getName] [$driver getLocation] [list $x $y]]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

# Repair what the swaps left
# Sizing and buffering change outlines and nets, which then need routing.
if {$setup_repair} {
  repair_timing -setup -skip_last_gasp -verbose
}
if {$electrical_miss > 0} {
  repair_design
}
if {$hold_repair} {
  repair_hold $eco_hold_margin_ps -verbose
}

# Count the changed cells
# A repair that places or reroutes more than a few hundred cells belongs to
# the global route stage, since routing that many changes again disturbs the
# whole layout. Cells swapped to another flavour keep their place and their
# wires, so the limit counts the new, resized and moved cells, which are
# legalized and rerouted.
set changed_cells 0
set counts [dict create new 0 flavour 0 resized 0 moved 0]
set unlocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    dict incr counts new
    lappend unlocked $inst
  } else {
    lassign [dict get $cells_before $name] old_master old_location
    if {[footprint $old_master] ne [footprint $master]} {
      dict incr counts resized
      lappend unlocked $inst
    } elseif {$old_location ne [$inst getLocation]} {
      dict incr counts moved
      lappend unlocked $inst
    } elseif {$old_master ne $master} {
      dict incr counts flavour
    } else {
      continue
    }
  }
  incr changed_cells
}
puts "repair changed $changed_cells cells: $counts"
set placed_cells [expr {[dict get $counts new] + [dict get $counts resized] + [dict get $counts moved]}]
if {$placed_cells > $eco_max_cells} {
  error "the repair placed $placed_cells new, resized or moved cells, more than $eco_max_cells"
}

# Legalize only the new, resized and moved cells
# Every other cell is locked while the placer runs, so no routed wire moves
# with it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $unlocked} {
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

# Hand the repaired placement to the routing session
# Routing in this session, which holds the timing views and three
# extractions, climbed past 44 GB on the folded base (r20, build A), so
# flow/7_eco_route.tcl routes the freed and new nets in a session of its
# own.
write_db $build_dir/7_eco_placed.odb
