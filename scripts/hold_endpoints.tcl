# Hold slack by endpoint
# Writes the hold slack of every register data pin and output port at one
# corner, with the flow's constraints, so that two stages of one build can
# be compared endpoint by endpoint. An empty SPEF estimates the wires from
# placement, and SPEF=global from a global route of the database.
source flow/common.tcl

proc give_up {reason} {
  puts "hold_endpoints: FAIL, $reason"
  exit 1
}

# Take the inputs from the environment
foreach name {ODB SPEF CORNER OUT} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  give_up "CORNER must be slow or fast"
}
foreach file [concat [list $::env(ODB)] [expr {$::env(SPEF) in {"" global} ? {} : [list $::env(SPEF)]}]] {
  if {![file isfile $file]} {
    give_up "missing $file"
  }
}

# Read the corner's views
set libraries [concat $liberty_files $macro_liberty_files]
if {$corner eq "fast"} {
  set libraries [string map {_SS_ _FF_} $libraries]
}
source $platform_dir/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ODB)
rename_clashing_instances
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq ""} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {$::env(SPEF) eq "global"} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  set_global_routing_layer_adjustment M6 0.0
  pin_access
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  read_spef $::env(SPEF)
  set parasitics [file tail $::env(SPEF)]
}
puts "hold_endpoints: $::env(ODB), $parasitics, $corner corner"

# Write each endpoint's hold slack in ps
set handle [open $::env(OUT) w]
set count 0
set unconstrained 0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
foreach pin [concat [all_registers -data_pins] $macro_inputs [all_outputs]] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e10} {
    incr unconstrained
    continue
  }
  puts $handle [format "%s %.2f" [get_full_name $pin] [expr {$slack * 1e12}]]
  incr count
}
close $handle
puts "hold_endpoints: $count endpoints written to $::env(OUT), $unconstrained without a hold check"
