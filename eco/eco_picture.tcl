# Snowbrush-BRX ECO pictures
source flow/common.tcl

# Catch every error and exit
# An error in a script that the GUI sources leaves the GUI waiting, and exit
# gives status 0 there whatever its argument, so the script prints a FAIL
# line and exits, and make judges its last line.
if {[catch {
  # Take the ECO's name and its final database
  if {![info exists ::env(ECO_NAME)] || ![regexp {^[a-z][a-z0-9]*$} $::env(ECO_NAME)]} {
    error "set ECO_NAME to the ECO's name, lower-case letters and digits"
  }
  set prefix $::env(ECO_NAME)_
  read_db $build_dir/final.odb
  set block [ord::get_db_block]

  # Find the new cells and the rerouted nets
  set xs {}
  set ys {}
  set unit [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    }
  }
  if {[llength $xs] == 0} {
    error "$build_dir/final.odb has no new cell named $prefix*"
  }
  set routed_file $build_dir/reports/eco_routed_nets.txt
  if {![file exists $routed_file]} {
    error "$routed_file is missing"
  }

  # Draw M1 only, so that the cells show as outlines
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  set image_options {}
  foreach kind {Power Ground Signal Clock} {
    lappend image_options -display_option [list Nets/$kind false]
  }

  # Save the whole changed area with the new cells highlighted
  select -type Inst -name $prefix* -highlight 0
  set area [list [expr {[tcl::mathfunc::min {*}$xs] - 4}] [expr {[tcl::mathfunc::min {*}$ys] - 4}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 4}] [expr {[tcl::mathfunc::max {*}$ys] + 4}]]
  save_image -area $area -width 1200 {*}$image_options $build_dir/reports/eco_area.png

  # Highlight the wires of every rerouted net
  set handle [open $routed_file]
  set nets 0
  foreach name [split [read $handle] \n] {
    if {$name ne ""} {
      select -type Net -name [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name] -highlight 1
      incr nets
    }
  }
  close $handle

  # Save 12 um around the new cell with the most new cells within 6 um
  set best_count 0
  foreach x $xs y $ys {
    set count 0
    foreach u $xs v $ys {
      if {abs($u - $x) <= 6 && abs($v - $y) <= 6} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best [list $x $y]
    }
  }
  lassign $best x y
  save_image -area [list [expr {$x - 6}] [expr {$y - 6}] [expr {$x + 6}] [expr {$y + 6}]] -width 1200 {*}$image_options \
    $build_dir/reports/eco_zoom.png
  puts "eco_picture: PASS, area $area, zoom at $x $y with $best_count new cells and the wires of $nets rerouted nets"
} message]} {
  puts "eco_picture: FAIL, $message"
}
exit
