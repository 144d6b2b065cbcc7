# Snowbrush-BRX threshold trim of the repaired design
source flow/common.tcl

# Read the slow and fast views
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $liberty_files $macro_liberty_files] {
  read_liberty -corner slow $library
  read_liberty -corner fast [string map {_SS_ _FF_} $library]
}
read_db $build_dir/7_eco.odb
rename_clashing_instances
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the repaired routes' parasitics
read_spef -corner slow $build_dir/7_eco.spef
read_spef -corner fast $build_dir/7_eco.spef

# Trim paths to this setup margin
# The routed repair judges its swaps on the routes before its own detailed
# routing, which then moves the slack by about a picosecond (r26: +3.1 ps
# in the repair's session, +2.2 ps once rerouted and extracted). This stage
# swaps flavours only, which keep outline, pins and wires, so it routes
# nothing and the extracted parasitics stay exact.
set trim_margin_ps 5.0
puts [format "repaired design: setup %.2f ps, hold %.2f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Name the fast flavour of a slow-flavour master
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

# Worst hold slack at a cell's outputs over both corners, in ps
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

# Swap the cells of each path under the margin to the fast flavour
# A cell whose outputs carry little hold slack keeps its flavour, as in the
# routed repair.
set swapped {}
for {set pass 1} {$pass <= $eco_swap_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $trim_margin_ps -scenes slow]
  if {[llength $paths] == 0} {
    break
  }

  # Take the paths' cell names before any other timing query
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
    puts "swap pass $pass: $path_count paths under $trim_margin_ps ps, no cell left to swap"
    break
  }
  dict for {name fast} $candidates {
    puts "swap $name [get_property [get_cells $name] ref_name] to $fast"
    replace_cell [get_cells $name] [lindex [get_lib_cells */$fast] 0]
    lappend swapped $name
  }
  puts [format "swap pass %d: %d paths under %.1f ps, %d cells swapped, setup %.2f ps, hold %.2f ps" \
    $pass $path_count $trim_margin_ps [dict size $candidates] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
puts "swapped [llength $swapped] cells to the fast flavour"

# Stop if a swap broke a wire or made a hold miss
if {![design_is_routed -verbose]} {
  error "the trim left nets without wires"
}
if {[sta::worst_slack_cmd min] < 0} {
  error [format "the trim made a hold miss: %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Report the trimmed slack
sta::redirect_file_begin $build_dir/reports/7_trim_timing.rpt
puts "== trimmed, repaired routes' parasitics"
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 1 -format end -digits 1
  report_checks -scenes $scene -path_delay min -group_path_count 1 -format end -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts [exec cat $build_dir/reports/7_trim_timing.rpt]

save_stage 7_trim
