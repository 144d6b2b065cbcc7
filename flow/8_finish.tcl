# Snowbrush-BRX finishing
source flow/common.tcl

# Read the slow and fast views
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $liberty_files $macro_liberty_files] {
  read_liberty -corner slow $library
  read_liberty -corner fast [string map {_SS_ _FF_} $library]
}

# Start from the trimmed repair, or from an ECO's routed database
set start 7_eco
if {[info exists ::env(FINISH_START)]} {
  set start $::env(FINISH_START)
}
read_db $build_dir/$start.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics
set_propagated_clock [all_clocks]

# Fill every empty site
# Plain fillers only, because the decap cells carry M1 shapes that the
# router never saw. Each gap takes the flavour of its neighbours.
set fillers {}
foreach flavour {L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

# Check the layout
check_placement -verbose
set antenna_nets [check_antennas -report_file $build_dir/reports/8_antenna.rpt]
if {$antenna_nets > 0} {
  puts "WARNING: $antenna_nets nets break the antenna rules, see $build_dir/reports/8_antenna.rpt"
}

# Rename instances that share a name with a net
rename_clashing_instances

# Write the final views
# They are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_verilog -remove_cells $fillers $build_dir/final.v
write_def $build_dir/final.def

# Extract parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

# Report the worst path of each clock at each corner
sta::redirect_file_begin $build_dir/reports/8_final_timing.rpt
foreach scene {slow fast} {
  puts "$scene corner, extracted parasitics"
  report_checks -scenes $scene -path_delay max -group_path_count 1 -format end -digits 1
  report_checks -scenes $scene -path_delay min -group_path_count 1 -format end -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
sta::redirect_file_end
puts [exec cat $build_dir/reports/8_final_timing.rpt]

# Stream the GDS
# KLayout reads the DEF with the platform's layer map and replaces each cell
# with the kit's layout. The fakeram macros have no layout and stay empty.
set lef_files [concat [list $tech_lef] $cell_lef_files $macro_lef_files]
set gds_files [glob $platform_dir/gds/asap7sc7p5t_28_L_*.gds $platform_dir/gds/asap7sc7p5t_28_SL_*.gds]
exec klayout -zz -rd design=$design -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd def_file=$build_dir/final.def -rd lef_files=[join $lef_files] \
  -rd gds_files=[join $gds_files] -rd allow_empty=fakeram.* \
  -rd out_file=$build_dir/final.gds -r flow/stream_gds.py >@ stdout 2>@ stderr
