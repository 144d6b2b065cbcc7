# Snowbrush-BRX ECO cone copy
source flow/common.tcl

# Take the ECO's name and inputs
foreach name {ECO_NAME ECO_START ECO_CONES ECO_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_copy: set $name"
  }
}
if {![regexp {^[a-z][a-z0-9]*$} $::env(ECO_NAME)]} {
  error "eco_copy: ECO_NAME $::env(ECO_NAME) must be lower-case letters and digits"
}
set prefix $::env(ECO_NAME)_
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

# Take out the fill
# Fill is removed before the views are read, because with the timing
# network built each removal costs a thousand times more. The finishing
# stage fills the rows again around the new cells.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set fillers {}
foreach flavour {L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set filler_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    odb::dbInst_destroy $inst
    incr filler_count
  }
}
puts "eco_copy: removed $filler_count fillers"

# Refuse a start database that already holds the ECO's prefix
# The held route and the picture find the new cells by their prefix.
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    error "eco_copy: the start database already has cell [$inst getName] with the prefix $prefix"
  }
}
foreach net [$block getNets] {
  if {[string match $prefix* [$net getName]]} {
    error "eco_copy: the start database already has net [$net getName] with the prefix $prefix"
  }
}

# Read the slow and fast views
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $liberty_files $macro_liberty_files] {
  read_liberty -corner slow $library
  read_liberty -corner fast [string map {_SS_ _FF_} $library]
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Record every start cell's place and status
# Start cells are locked while the new cells are legalized, so that only
# new cells move.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
}

# Index the start cells and nets by their names without escapes
# Register names match between the two netlists. The database keeps the
# netlist's escapes in front of brackets.
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
set net_by_name {}
foreach net [$block getNets] {
  dict set net_by_name [string map {\\ ""} [$net getName]] $net
}

# Find the net behind a cone input
# A register output is its own net. An input port is read behind the
# buffer that the flow put at the pin, where that buffer exists.
proc source_net {reference} {
  global block by_name net_by_name eco_nets prefix
  lassign $reference kind name pin
  switch $kind {
    reuse {
      if {![dict exists $net_by_name $name]} {
        error "eco_copy: net $name is not in the start database"
      }
      return [dict get $net_by_name $name]
    }
    net {
      if {![dict exists $eco_nets $name]} {
        dict set eco_nets $name [odb::dbNet_create $block $prefix$name]
      }
      return [dict get $eco_nets $name]
    }
    pin {
      if {![dict exists $by_name $name]} {
        error "eco_copy: register $name is not in the start database"
      }
      set iterm [[dict get $by_name $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_copy: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $prefix[string map {. _ [ _ ] _ $ _} $name]_$pin]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco_copy: port $name is not in the start database"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  error "eco_copy: unknown cone input $reference"
}

# Build the new cones
# Every net that gains or loses a pin is noted, so that its wires are
# rerouted.
set eco_nets {}
set eco_insts {}
set touched_nets {}
proc eco_cell {name master_name} {
  global block db eco_insts prefix
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_copy: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $prefix[string map {. _ [ _ ] _ $ _} [string trim $name _]]]
  dict set eco_insts $name $inst
}

proc eco_pin {name pin reference} {
  global eco_insts touched_nets
  set net [source_net $reference]
  [[dict get $eco_insts $name] findITerm $pin] connect $net
  dict set touched_nets [$net getName] $net
}

# Move a register input to its new cone
set old_nets {}
proc eco_sink {target reference} {
  global by_name touched_nets old_nets
  lassign $target kind name pin
  if {$kind ne "pin"} {
    error "eco_copy: only register inputs may change, not $target"
  }
  set iterm [[dict get $by_name $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set old_nets [$old getName] $old
    dict set touched_nets [$old getName] $old
  }
  set net [source_net $reference]
  $iterm connect $net
  dict set touched_nets [$net getName] $net
  puts "eco_copy: $name/$pin now reads [$net getName]"
}

global_route -start_incremental
source $::env(ECO_CONES)
puts "eco_copy: added [dict size $eco_insts] cells and [dict size $eco_nets] nets"

# Remove the gates that no longer drive anything
# The sweep walks back from the nets that lost a load and stops at any
# cell that still drives a load, at registers and at the clock tree.
# Nets are held by name, because a destroyed net must not be touched.
set removed {}
set pending [dict keys $old_nets]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq "NULL"} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]
      || [string match ICG* [$master getName]]} {
    continue
  }
  set other_loads 0
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
      incr other_loads
    }
  }
  if {$other_loads > 0} {
    continue
  }
  foreach input [$inst getITerms] {
    set input_net [$input getNet]
    if {$input_net ne "NULL" && ![$input isOutputSignal] && [$input_net getSigType] eq "SIGNAL"} {
      lappend pending [$input_net getName]
      dict set touched_nets [$input_net getName] $input_net
    }
  }
  lappend removed [$inst getName]
  dict unset touched_nets [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco_copy: removed [llength $removed] dead gates"
set handle [open $eco_dir/reports/eco_removed.txt w]
puts $handle [join $removed \n]
close $handle

# Place each new cell at the middle of the pins it connects
# Cells whose nets are all new take the middle of the cells already
# placed, so the loop runs until every cell has a place.
set unplaced [dict values $eco_insts]
for {set pass 0} {$pass < 10 && [llength $unplaced] > 0} {incr pass} {
  set still {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          set box [$other_inst getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      lappend still $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  error "eco_copy: [llength $unplaced] new cells have no placed neighbour"
}

# Legalize the new cells with every start cell locked
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [lindex [dict get $start_status $name] 0]
  }
}
check_placement -verbose

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [$inst getLocation] ne [lindex [dict get $start_status $name] 1]} {
    puts "eco_copy: $name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "eco_copy: $moved start cells moved in legalization"
}

# Report the timing of the changed cones on estimated wires
estimate_parasitics -placement
set report $eco_dir/reports/eco_timing.rpt
sta::redirect_file_begin $report
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -through [get_pins -of_objects [get_cells $prefix*]] -format end -digits 1
  report_checks -scenes $scene -path_delay min -through [get_pins -of_objects [get_cells $prefix*]] -format end -digits 1
}
sta::redirect_file_end
puts [exec cat $report]

# Reroute the nets of the pins that ECO_REROUTE names
# The held route moves no net beyond its neighbour rule, so a pin of an
# unchanged net that blocks a new pin's access is named here, one instance
# and pin a line. Without such a pin, ECO_REROUTE is left empty.
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne ""} {
  set reroute_file $::env(ECO_REROUTE)
  set handle [open $reroute_file]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 2} {
      error "eco_copy: $reroute_file has a line that is not an instance and a pin: $line"
    }
    lassign $line name pin
    if {![dict exists $by_name $name] || [[dict get $by_name $name] findITerm $pin] eq "NULL"} {
      error "eco_copy: $reroute_file names $name/$pin, which the start database lacks"
    }
    set net [[[dict get $by_name $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco_copy: $reroute_file names $name/$pin, which has no net"
    }
    dict set touched_nets [$net getName] $net
    puts "eco_copy: rerouting [$net getName] of $name/$pin"
  }
  close $handle
}

# Route the changed nets globally
# Only nets that gained or lost a pin lose their wires here. The nets whose
# wires pass the new cells are chosen by their shapes in eco/eco_hold.py.
set handle [open $eco_dir/reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  set net [dict get $touched_nets $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle $name
}
close $handle
puts "eco_copy: rerouting [dict size $touched_nets] nets"
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco_congestion.rpt

# Keep the database and its DEF
# eco/eco_hold.py routes the changed nets in a scratch copy read from the
# DEF, with every other wire held, and eco/eco_splice.py copies the new
# wires back into this database.
write_db $eco_dir/eco_global.odb
write_def $eco_dir/eco_global.def
puts "eco_copy: placed and routed globally"
