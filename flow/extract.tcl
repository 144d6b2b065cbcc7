# Snowbrush-BRX extraction of a routed database
source flow/common.tcl

# Take the database, the SPEF and the report title from the environment
foreach name {ODB SPEF TITLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract: set $name"
  }
}
set report $build_dir/reports/[file rootname [file tail $::env(SPEF)]]_extracted.rpt

# Read the slow and fast views
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $liberty_files $macro_liberty_files] {
  read_liberty -corner slow $library
  read_liberty -corner fast [string map {_SS_ _FF_} $library]
}
read_db $::env(ODB)
rename_clashing_instances
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics
set_propagated_clock [all_clocks]

# Extract the routed wires
# Extraction rewrites the wires it measures and drops the router's patches,
# so this session never writes the database. The kit has one set of
# extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# Report the worst path of each clock at each corner
sta::redirect_file_begin $report
puts "== $::env(TITLE), extracted parasitics"
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 1 -format end -digits 1
  report_checks -scenes $scene -path_delay min -group_path_count 1 -format end -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts [exec cat $report]
