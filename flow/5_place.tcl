# Snowbrush-BRX placement
source flow/common.tcl
load_stage 4_scan_swap
set db [ord::get_db]
set block [ord::get_db_block]
set global_only [expr {[info exists ::env(PLACE_GLOBAL_ONLY)] && $::env(PLACE_GLOBAL_ONLY) eq "1"}]
set_dont_use $place_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Record the routing layers in the database
$block setMinRoutingLayer [[[$db getTech] findLayer [lindex $signal_layers 0]] getRoutingLevel]
$block setMaxRoutingLayer [[[$db getTech] findLayer [lindex $signal_layers 1]] getRoutingLevel]

# Buffer each switching port
buffer_ports

# Place globally
set place_args [list -density $place_density -pad_left $place_padding -pad_right $place_padding]
if {$place_timing_driven} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args
estimate_parasitics -placement

# Trace a clock pin back to its port
# The walk passes buffers, inverters and clock gates, and remembers each net.
proc clock_root {net} {
  global clock_roots
  set path {}
  set root ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
      set root $clock_roots($name)
      break
    }
    lappend path $name
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  foreach name $path {
    set clock_roots($name) $root
  }
  return $root
}

# Order flops in strips from north to south, alternating direction
proc serpentine {flops strip} {
  set top [[$::block getCoreArea] yMax]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int(($top - $y) / $strip)}]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $flop]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Put a buffer between a scan port and its net
# The port's old net is dropped when nothing else uses it. The constant that
# the RTL drove onto the scan outputs stays with the other tied ports.
proc buffer_scan_port {bterm inside} {
  global block db port_buffer
  set name [$bterm getName]
  set plain [string map {[ "" ] ""} $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  } elseif {[$old getName] eq $name} {
    $old rename "${plain}_tie"
  }
  set outside [odb::dbNet_create $block $name]
  $bterm connect $outside
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "${plain}_buffer"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outside
    [$buffer findITerm Y] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $outside
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Sort scan flops into clock domains
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
dict for {clock flops} $domains {
  if {![dict exists $scan_chains $clock]} {
    error "[llength $flops] scan flops are clocked from '$clock', which has no chain"
  }
}

# Stitch the chains by location
# A domain with several chains is cut into slabs of equal count from west to
# east. No chain may end on a synchronizer's first stage, since its output
# pin would then leave the block, so such a flop moves up the chain.
set strip [dbu $scan_strip]
set report [open $build_dir/reports/5_scan_chains.rpt w]
dict for {clock chains} $scan_chains {
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} [dict get $domains $clock]]
  set count [llength $chains]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lindex $chains $part]
    set slab [lrange $flops [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set order [serpentine $slab $strip]
    set tail [llength $order]
    while {[incr tail -1] >= 0 && [string match $scan_first_stage_pattern [[lindex $order $tail] getName]]} {}
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_chain${chain}_head"]
    buffer_scan_port $scan_in $previous
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    buffer_scan_port [$block findBTerm "scan_out\[$chain\]"] $previous
    puts $report [format "chain %d  %-9s %6d flops  first %s  last %s" $chain $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report
puts [exec cat $build_dir/reports/5_scan_chains.rpt]
global_connect

# Stop after stitching when only the global placement is wanted
# CI checks the floorplan, the chains and the constraints on this database,
# so it skips the repair and reports of the full stage. The cells are still
# legalized and checked, because the floorplan check counts any cell that
# the global placer left in a macro halo.
if {$global_only} {
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  check_placement -verbose
  write_db $build_dir/5_global_place.odb
  exit
}

# Collect the sinks of a net through its buffer and inverter tree
# Each sink comes with its polarity, and the tree cells are listed in
# tree_cells. A tree that reaches a port is left alone.
proc tree_sinks {net parity} {
  global tree_cells tree_reaches_port
  if {[llength [$net getBTerms]]} {
    set tree_reaches_port 1
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output NULL
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
    }
    if {$output ne "NULL"} {
      lappend tree_cells $inst
      set flip [string match INV* $master]
      lappend found {*}[tree_sinks $output [expr {$parity ^ $flip}]]
    } else {
      lassign [$inst getLocation] x y
      lappend found [list $x $y $iterm $parity]
    }
  }
  return $found
}

# Split sinks into groups of at most limit by alternate median cuts
proc split_by_location {sinks limit axis} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set other [expr {1 - $axis}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $other] \
    [split_by_location [lrange $sorted $half end] $limit $other]]
}

# Add a buffer or inverter driving a new net at a location
proc add_tree_cell {master x y} {
  global block db tree_count
  incr tree_count
  set cell [odb::dbInst_create $block [$db findMaster $master] "fanout_tree_cell$tree_count"]
  set net [odb::dbNet_create $block "fanout_tree_net$tree_count"]
  [$cell findITerm Y] connect $net
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
  return [list $cell $net]
}

# Drive sinks from a net through a balanced tree over their locations
proc build_tree {net sinks} {
  global hfns_fanout hfns_leaf hfns_trunk
  set master $hfns_leaf
  while {[llength $sinks] > $hfns_fanout} {
    set next {}
    foreach group [split_by_location $sinks $hfns_fanout 0] {
      set x 0.0
      set y 0.0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 0]}]
        set y [expr {$y + [lindex $sink 1]}]
      }
      set count [llength $group]
      lassign [add_tree_cell $master [expr {$x / $count}] [expr {$y / $count}]] cell group_net
      foreach sink $group {
        [lindex $sink 2] connect $group_net
      }
      lappend next [list [expr {int($x / $count)}] [expr {int($y / $count)}] [$cell findITerm A]]
    }
    set sinks $next
    set master $hfns_trunk
  }
  foreach sink $sinks {
    [lindex $sink 2] connect $net
  }
}

# Rebuild register nets of very high fanout by location
# Synthesis buffers nets such as the core reset without knowing the
# placement, which left far sinks of the first placement over 1 ns from
# their register. Such a tree is removed, and one balanced tree is built for
# each polarity of its sinks, the inverted one behind an inverter at the
# driver.
set tree_count 0
set drivers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [[$inst findITerm QN] getNet] ne "NULL"} {
    lappend drivers $inst
  }
}
foreach inst $drivers {
  set net [[$inst findITerm QN] getNet]
  set tree_cells {}
  set tree_reaches_port 0
  set sinks [tree_sinks $net 0]
  if {[llength $sinks] < $hfns_threshold || $tree_reaches_port} {
    continue
  }
  puts "rebuilding [$net getName]: [llength $sinks] sinks, [llength $tree_cells] tree cells removed"
  set old_nets {}
  foreach cell $tree_cells {
    lappend old_nets [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
  }
  foreach sink $sinks {
    [lindex $sink 2] disconnect
  }
  foreach old $old_nets {
    odb::dbNet_destroy $old
  }
  set true_sinks {}
  set inverted_sinks {}
  foreach sink $sinks {
    if {[lindex $sink 3]} {
      lappend inverted_sinks $sink
    } else {
      lappend true_sinks $sink
    }
  }
  build_tree $net $true_sinks
  if {[llength $inverted_sinks]} {
    lassign [$inst getLocation] x y
    lassign [add_tree_cell $hfns_inverter $x $y] inverter inverted_net
    [$inverter findITerm A] connect $net
    build_tree $inverted_net $inverted_sinks
  }
}
global_connect

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
# No cell is mirrored here, since the legalization after the setup repair
# turns every cell back to its row's orientation.
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# Repair setup where placement left it short
estimate_parasitics -placement
if {$place_repair_iterations > 0} {
  repair_timing -setup -skip_last_gasp -max_iterations $place_repair_iterations
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

save_stage 5_place
write_verilog $build_dir/5_place.v
write_sdc $build_dir/5_place.sdc
source flow/report_place.tcl
