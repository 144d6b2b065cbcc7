# Snowbrush-BRX hand-off views
source flow/common.tcl

# Pick the corner and the folders
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
  error "9_views: set CORNER to slow or fast"
}
set corner $::env(CORNER)
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir
puts "9_views: $corner corner, views in $views_dir"

# Read this corner's libraries only
# With both corners loaded, the fast model takes the slow clock-to-output,
# which would hide hold misses at the top.
set libraries [concat $liberty_files $macro_liberty_files]
if {$corner eq "fast"} {
  set libraries [string map {_SS_ _FF_} $libraries]
}
source $platform_dir/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
read_db $build_dir/final.odb

# Read the parasitics
# ESTIMATE_PARASITICS=1 stands placement estimates in for the SPEF, so that
# the script can be tried on a database that is not routed yet. Views written
# that way are no hand-off views.
set spef_file $build_dir/final.spef
set estimated [expr {[info exists ::env(ESTIMATE_PARASITICS)] && $::env(ESTIMATE_PARASITICS)}]
if {$estimated} {
  puts "9_views: placement estimates, not $spef_file"
  set_parasitics
  estimate_parasitics -placement
} else {
  if {![file exists $spef_file]} {
    error "9_views: $spef_file is missing"
  }
  read_spef $spef_file
  report_parasitic_annotation
}

# Read the functional constraints without driving cells
# The SDC skips set_driving_cell when brx_inputs_undriven is set, because
# write_timing_model would count the clock port's driver into every arc.
set views_sdc constraints/brx_func.sdc
if {[info exists ::env(VIEWS_SDC)]} {
  set views_sdc $::env(VIEWS_SDC)
}
set ::clock_tree_built 1
set brx_inputs_undriven 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# Refuse constraints that still drive an input
set applied_sdc $views_dir/brx_${corner}_applied.sdc
write_sdc $applied_sdc
set stream [open $applied_sdc]
set driven [regexp -all -line {^set_driving_cell } [read $stream]]
close $stream
if {$driven > 0} {
  puts "9_views: FAIL $driven set_driving_cell commands remain after reading $views_sdc, see $applied_sdc"
  error "9_views: the timing model would count the input drivers"
}
file delete $applied_sdc

# Write the timing model
set liberty_file $views_dir/brx_$corner.lib
set start [clock seconds]
write_timing_model -library_name brx_$corner -cell_name $design $liberty_file
puts "9_views: write_timing_model took [expr {[clock seconds] - $start}] s"
set outputs [list $liberty_file]

# Write the abstract and copy the other views
# Signals fill M2 to M7 and the grid M5 to M9, so each layer the block uses
# becomes one obstruction over the whole block.
if {$corner eq "slow"} {
  set lef_file $views_dir/$design.lef
  set start [clock seconds]
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "9_views: write_abstract_lef took [expr {[clock seconds] - $start}] s"
  file copy -force $build_dir/final.v $views_dir/$design.v
  file copy -force $build_dir/final.gds $views_dir/$design.gds
  lappend outputs $views_dir/$design.gds
  file copy -force constraints/brx_func.sdc constraints/brx_shift.sdc $views_dir
  lappend outputs $lef_file $views_dir/$design.v $views_dir/brx_func.sdc $views_dir/brx_shift.sdc
  if {$estimated} {
    puts "9_views: no SPEF copied, the parasitics were estimated"
  } else {
    file copy -force $spef_file $views_dir/$design.spef
    lappend outputs $views_dir/$design.spef
  }
}

# Check every output
foreach output $outputs {
  if {![file exists $output] || [file size $output] == 0} {
    puts "9_views: FAIL $output is missing or empty"
    error "9_views: $output was not written"
  }
  puts "9_views: wrote $output, [file size $output] bytes"
}
