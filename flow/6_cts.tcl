# Snowbrush-BRX clock tree synthesis
source flow/common.tcl

# Read the slow and fast views
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $liberty_files $macro_liberty_files] {
  read_liberty -corner slow $library
  read_liberty -corner fast [string map {_SS_ _FF_} $library]
}
read_db $build_dir/5_place.odb
read_sdc $flow_sdc
set_parasitics
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $place_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Hold the SRAM and capture clock pins out of the tree
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers, and would bury the capture registers under the lane's FIFO
# tree. Both are connected again once the register trees stand. Each SRAM
# is clocked through its clock gate, so the gate's clock pin is held out and
# the gate stays on the macro.
set sram_pins {}
set sram_gates {}
set capture_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    set pin [$gate findITerm CLK]
    lappend sram_pins $pin
    lappend sram_gates $gate
    $pin disconnect
  } elseif {[regexp $capture_pattern [string map {\\ ""} [$inst getName]] -> lane]} {
    set pin [$inst findITerm CLK]
    dict lappend capture_pins $lane $pin
    $pin disconnect
  }
}
puts "holding [llength $sram_pins] SRAM and [llength [concat {*}[dict values $capture_pins]]] capture clock pins"

# Split core_clk at the payload banks
# One tree over the whole core clocked the registers east of bank 0's west
# edge 50 ps late (r09a). With two trees, the east tree reached the payload
# channel from the far side of bank 1, through level buffers that each drove
# 16 leaves over wires with 200 ps of slew, and the channel came out latest
# (r10). The bank 0 column with the channel therefore gets a tree of its own,
# between a west and an east tree, each below a tap buffer of its own.
set clock_buffer BUFx16f_ASAP7_75t_SL
set split_x {}
foreach inst [$block getInsts] {
  foreach macro $clock_split_macros {
    if {[[$inst getMaster] isBlock] && [string match "*.$macro.u_macro" [$inst getName]]} {
      lappend split_x [[$inst getBBox] xMin]
    }
  }
}
set split_x [lsort -integer $split_x]
set sides {west channel east}
set root_net [[$block findBTerm core_clk] getNet]
set pin_box [[$block findBTerm core_clk] getBBox]
set tap_y [expr {[[$block getCoreArea] yMax] - [dbu 1]}]
foreach side $sides {
  set tap_net($side) [odb::dbNet_create $block core_clk_$side]
  $tap_net($side) setSigType CLOCK
  set tap($side) [odb::dbInst_create $block [$db findMaster $clock_buffer] core_clk_${side}_tap]
  [$tap($side) findITerm Y] connect $tap_net($side)
  $tap($side) setLocation [$pin_box xMin] $tap_y
  $tap($side) setPlacementStatus PLACED
}
foreach iterm [$root_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {$x < [lindex $split_x 0]} {
    set side west
  } elseif {$x < [lindex $split_x 1]} {
    set side channel
  } else {
    set side east
  }
  $iterm disconnect
  $iterm connect $tap_net($side)
}
# Lay a buffered trunk from the pin to the middle of each side's registers
# Left at the pin, the taps were moved to those middles by the tree builder,
# and the repair of the long net to them put one buffer 80 um from the pin,
# which cost 40 ps (r09). The trunk runs along the north edge first, where
# no macro stands, then south, with a buffer every clock_trunk_step um.
proc lay_trunk {net x0 y0 x1 y1 name} {
  global block db clock_buffer clock_trunk_step
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set count [expr {int($length / [dbu $clock_trunk_step])}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $length / ($count + 1.0)}]
    if {$along <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across)}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] ${name}_trunk$index]
    set output [odb::dbNet_create $block ${name}_trunk$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  return $net
}
foreach side $sides {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$tap_net($side) getITerms] {
    if {[$iterm getInst] ne $tap($side)} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set middle_x [expr {$sum_x / $count}]
  set middle_y [expr {$sum_y / $count}]
  $tap($side) setLocation [expr {int($middle_x)}] [expr {int($middle_y)}]
  set feed [lay_trunk $root_net [$pin_box xMin] $tap_y $middle_x $middle_y core_clk_$side]
  [$tap($side) findITerm A] connect $feed
  puts [format "core_clk_%s: %d clock pins, tap at %.1f %.1f um" $side $count [microns $middle_x] [microns $middle_y]]
}
detailed_placement

# List every net that gets a tree
# Given a list, the tree builder skips any net left out of it, so the
# outputs of the clock gates are named and listed too.
set tree_nets {core_clk_west core_clk_channel core_clk_east cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      incr gate_count
      $gated rename core_clk_gated$gate_count
      lappend tree_nets [$gated getName]
    }
  }
}

# Build the trees
# A single SLVT buffer of moderate size gives the least insertion at the
# slow corner. BUFx24 trees came out 30 ps later and LVT trees 30 ps later
# again. Leaf clusters wider than 40 um left the sparse lane band 20 ps late.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
  -clk_nets $tree_nets
set_propagated_clock [all_clocks]

# Drive core_clk from a buffer at its pin
# The tree's root stands at the middle of the core, and the port's own
# driver would otherwise charge the 100 um of wire up to it.
set pin_box [[$block findBTerm core_clk] getBBox]
set core_box [$block getCoreArea]
set pin_x [expr {min(max([$pin_box xMin], [$core_box xMin]), [$core_box xMax] - [dbu 2])}]
set pin_y [expr {min(max([$pin_box yMin], [$core_box yMin]), [$core_box yMax] - [dbu 0.3])}]
insert_buffer -net core_clk -buffer_cell $clock_buffer -location [list [microns $pin_x] [microns $pin_y]] \
  -buffer_name core_clk_pin_buffer -net_name core_clk_pin

# Give each lane's capture registers a buffer of their own
# It hangs straight on the lane clock pin inside the capture region, so the
# capture registers sit one buffer from the pin whatever the FIFO tree adds.
dict for {lane pins} $capture_pins {
  set clock_net [[$block findBTerm rx_clk$lane] getNet]
  set branch [odb::dbNet_create $block rx_clk${lane}_capture]
  $branch setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] rx_clk${lane}_capture_buffer]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $branch
  set x 0
  set y 0
  foreach pin $pins {
    $pin connect $branch
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  [$block findRegion capture_lane$lane] addInst $buffer
}

# Find the leaf nets of a clock's ungated tree
# The walk follows buffers and inverters only, so nothing behind a clock gate
# is returned.
proc register_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SI] ne "NULL"} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Split the leaves that span too far
# In the narrow payload channel and around the parity macros the tree builder
# gave single leaf buffers sinks up to 121 um apart, and their clock pins saw
# 96 ps of slew at TT against 60 (r10b). Such a leaf is cut at the median
# along its longer side, and the far half gets a buffer of its own on the
# same parent net, so no sink moves a level deeper.
set split_count 0
set pending {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    lappend pending $net
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set leaf_buffer [[$net getFirstOutput] getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= [dbu $clock_leaf_span]} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set near [lrange $sinks 0 [expr {$half - 1}]]
  set far [lrange $sinks $half end]
  incr split_count
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "[$leaf_buffer getName]_split$split_count"]
  set branch [odb::dbNet_create $block "[$net getName]_split$split_count"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $branch
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $branch
  }
  foreach group [list $near $far] inst [list $leaf_buffer $buffer] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
  }
  lappend pending $net $branch
}
puts "split $split_count clock leaves wider than $clock_leaf_span um"

# Bring each leaf buffer to its registers
# The tree builder leaves a leaf buffer where its own grid put it. In the
# hand-off it stood 16 to 21 um from the centroid of its 30 registers on 14
# leaves, so the leaf wire carried every clock pin over that distance, and
# one leaf's pins reached 64.6 ps of slew at TT on the routed design against
# 60 (r10c). A leaf buffer farther than clock_leaf_reach from its sinks'
# centroid moves there; the long wire then carries its one input.
set moved_count 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) <= [dbu $clock_leaf_reach]} {
    continue
  }
  set inst [$driver getInst]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr moved_count
}
puts "moved $moved_count leaf buffers farther than $clock_leaf_reach um from their sinks"

# Buffer the long feeds inside the trees
# The tree builder hangs the four delimiter search gates on one buffer in
# the middle of the west tree, up to 95 um from each gate, and their clock
# pins read up to 79.4 ps of slew at TT on the routed design against 60
# (r13). The leaf moves above leave a few leaf buffers as far from their
# parent, and in the payload channel such a 91 um feed slowed the parent's
# other leaves, whose registers came out latest. On the nets that the tree
# builder made, clock gates and buffers within clock_leaf_span of each
# other form a group, and a group farther than clock_feed_reach from its
# driver gets a buffer halfway along the feed. The trunks keep their
# spacing.
set feed_count 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set groups {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"
        || $master eq $clock_buffer)} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= [dbu $clock_leaf_span]} {
        lset groups $index end+1 [list $iterm $x $y]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $iterm $x $y]]
    }
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= [dbu $clock_feed_reach]} {
      continue
    }
    incr feed_count
    set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] "[[$driver getInst] getName]_feed$feed_count"]
    set branch [odb::dbNet_create $block "[$net getName]_feed$feed_count"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "%s: %d sinks %.1f um from the driver, buffered halfway" [$net getName] [llength $group] [microns $distance]]
  }
}
puts "buffered $feed_count clock feeds longer than $clock_feed_reach um"

# Hang each SRAM clock gate beside the nearest core_clk register leaf
# The gate drives a clock buffer at the macro's clock pin, since the gate
# alone would put over 130 ps of slew on the pin's 25 fF. To make up for
# the gate's delay, gate and buffer hang one level above that leaf's feed
# when a buffer drives the feed, so the SRAM is clocked about with the
# registers and loads no register leaf.
set leaves [register_leaves [[$block findBTerm core_clk] getNet]]
set halo [dbu $macro_halo]
foreach pin $sram_pins {
  set gate [$pin getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  set macro [$macro_pin getInst]
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set feed_driver [$feed getFirstOutput]
  if {$feed_driver ne "NULL" && [string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
    set feed [[[$feed_driver getInst] findITerm A] getNet]
  }
  $pin connect $feed
  $gated_net setSigType CLOCK

  # Buffer the gated clock at the macro's pin
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "[$macro getName]_clock_buffer"]
  set branch [odb::dbNet_create $block "[$macro getName]_clock"]
  $branch setSigType CLOCK
  $macro_pin disconnect
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $branch
  $macro_pin connect $branch
  set box [$macro getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [[$buffer getMaster] getWidth]}]
    set gate_x [expr {$x - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
    set gate_x [expr {$x + [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
  puts [format "%s clocked through %s on the feed of %s, %.1f um away" [$macro getName] [$gate getName] \
    [$leaf_buffer getName] [microns $best_distance]]
}

# Legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Collect the register clock pins below a net
# The walk follows buffers, inverters and clock gates.
proc tree_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [string map {\\ ""} [$inst getName]]
      }
    }
  }
  return $found
}

# Match the mean arrival of each core_clk tree
# The trees below the three taps differ in size and trunk length. Delay
# buffers go in ahead of the earlier taps until each tree's mean is within
# half a buffer of the latest tree's.
proc arrival_table {} {
  set table [dict create]
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
    dict set table [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] [get_property $pin arrival_max_rise]
  }
  return $table
}
proc tree_mean {side} {
  global tap_registers
  set table [arrival_table]
  set sum 0.0
  set count 0
  foreach name $tap_registers($side) {
    if {[dict exists $table $name]} {
      set sum [expr {$sum + [dict get $table $name]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
foreach side $sides {
  set tap_registers($side) [tree_registers [[$tap($side) findITerm Y] getNet]]
  set tree_means($side) [tree_mean $side]
  puts [format "core_clk_%s: %d registers, mean arrival %.1f ps" $side [llength $tap_registers($side)] $tree_means($side)]
}
set latest [tcl::mathfunc::max {*}[lmap side $sides {set tree_means($side)}]]
foreach side $sides {
  set gap [expr {$latest - $tree_means($side)}]
  set step 0.0
  set added 0
  while {$gap > max($step / 2, 3.0)} {
    if {$added == 10} {
      error "core_clk_$side is still [format %.1f $gap] ps ahead after $added buffers"
    }
    lassign [$tap($side) getLocation] x y
    insert_buffer -net [[[$tap($side) findITerm A] getNet] getName] -buffer_cell $clock_buffer \
      -location [list [microns $x] [microns $y]] -buffer_name core_clk_${side}_delay -net_name core_clk_${side}_delay
    estimate_parasitics -placement
    set previous $gap
    set gap [expr {$latest - [tree_mean $side]}]
    set step [expr {$previous - $gap}]
    incr added
  }
  puts [format "core_clk_%s delayed by %d buffers, %.1f ps before the latest tree" $side $added $gap]
}
detailed_placement
estimate_parasitics -placement

# Average the late clock arrival over a clock's registers
proc mean_arrival {clock} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Match cfg_clk to core_clk
# cfg_clk's 182 registers get a shallow tree, so buffers go in at its root
# until its mean arrival at the slow corner is within half a buffer of
# core_clk's. The two clocks are edge-aligned and timed against each other.
set delay_buffer BUFx4_ASAP7_75t_L
set core_mean [mean_arrival core_clk]
set cfg_x [[[$block findBTerm cfg_clk] getBBox] xMin]
set cfg_location [list [microns $cfg_x] [microns [[$block getCoreArea] yMax]]]
set gap [expr {$core_mean - [mean_arrival cfg_clk]}]
set step 0.0
set added 0
while {$gap > $step / 2} {
  if {$added == 40} {
    error "cfg_clk is still [format %.1f $gap] ps ahead of core_clk after $added buffers"
  }
  insert_buffer -net cfg_clk -buffer_cell $delay_buffer -location $cfg_location \
    -buffer_name cfg_clk_delay_buffer -net_name cfg_clk_delay
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {$core_mean - [mean_arrival cfg_clk]}]
  set step [expr {$previous - $gap}]
  incr added
}
puts [format "cfg_clk delayed by %d buffers, %.1f ps from core_clk's mean of %.1f ps" $added $gap $core_mean]

# Restitch each scan chain in order of clock arrival
# Placement stitched the chains by location, before there was a tree, so
# many scan links joined flops of two leaves whose clocks differ by tens of
# ps, and the hold repair buffered them. Each chain keeps its flops. Its
# leaves are visited in bands from the latest mean clock arrival to the
# earliest, and the flops of a leaf follow one another by location. As in
# placement, a synchronizer's first stage never ends a chain.
#
# The scan ports are timed from the clock's mean register arrival, so each
# chain starts in the band that holds that mean and wraps round from the
# earliest band to the latest. The wrap is the chain's one link that
# captures later than it launches, and the hold repair buffers it.

# Find the scan input that a net drives, directly or through buffers
# Repair buffered some flop outputs that also feed a scan input. Each buffer
# passed is remembered, to be removed if restitching leaves it unloaded.
proc scan_input_below {net} {
  global passed_buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [scan_input_below [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        lappend passed_buffers $inst
        return $found
      }
    }
  }
  return ""
}

# List a chain's flops from scan_in to scan_out
proc chain_flops {chain} {
  global block
  set flops {}
  set net [$block findNet "scan_chain${chain}_head"]
  while {$net ne "NULL"} {
    set scan_input [scan_input_below $net]
    if {$scan_input eq ""} {
      break
    }
    set flop [$scan_input getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}
set passed_buffers {}

# Find the pin where the path to a scan_out port leaves the chain's tail
# Repair may have buffered the tail flop's output for its other loads and
# for the port together, so the walk goes back from the port buffer through
# buffers that drive nothing else, and the pin that moves is the first one
# on the way that the port alone uses.
proc scan_out_entry {tail_net port_buffer} {
  set pin [$port_buffer findITerm A]
  while {1} {
    set net [$pin getNet]
    if {$net eq $tail_net} {
      return $pin
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set inst [$driver getInst]
    if {$loads > 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [expr {[on_path $net $tail_net] ? $pin : ""}]
    }
    set pin [$inst findITerm A]
  }
}

# Tell whether a net hangs below another through buffers
proc on_path {net top} {
  while {$net ne $top} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Tell whether a buffer serves a scan_out port and nothing else
proc port_only {inst} {
  if {[string match scan_out*_buffer [$inst getName]]} {
    return 1
  }
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {![port_only [$iterm getInst]]} {
        return 0
      }
    }
  }
  return [expr {$loads > 0}]
}

# Record each output's loads other than scan inputs
# Restitching may change the scan inputs and the path to scan_out only, so
# every other load, behind buffers too, must keep the flop that drives it.
proc functional_loads {flops} {
  set loads {}
  foreach flop $flops {
    set pending [list [[$flop findITerm QN] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
          continue
        }
        set inst [$iterm getInst]
        if {[port_only $inst]} {
          continue
        }
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName] [$flop getName]"
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return [lsort $loads]
}

set stitched {}
set handle [open $build_dir/reports/5_scan_chains.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+)\s+\S+\s+(\d+) flops} $line -> chain length]} {
    dict set stitched $chain $length
  }
}
close $handle
set report [open $build_dir/reports/6_scan_chains.rpt w]
set restitched 0
set chain_means {}
dict for {clock chains} $scan_chains {
  set clock_mean [mean_arrival $clock]
  foreach chain $chains {
    dict set chain_means $chain $clock_mean
  }
}
foreach chain [lsort -integer [concat {*}[dict values $scan_chains]]] {
  set flops [chain_flops $chain]
  if {![dict exists $stitched $chain] || [llength $flops] != [dict get $stitched $chain]} {
    error "chain $chain walks through [llength $flops] flops, which the stitching report does not give"
  }
  set tail_net [[[lindex $flops end] findITerm QN] getNet]
  set leaves {}
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
    dict lappend leaves [[$clock_pin getNet] getName] [list $flop $arrival]
  }
  # Order the leaves in bands of clock arrival
  # Leaves whose mean arrivals lie within one band width form a band. The
  # bands go from the latest arrival to the earliest, and each band is swept
  # by location, north to south and back in turn, so the chain crosses its
  # slab once a band. A link inside a band can launch up to a band width
  # earlier than it captures, which the hold slack of a scan link between
  # two flops on one clock (about 25 ps at FF) covers.
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_arrival 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_arrival [expr {$sum_arrival + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex [[lindex $member 0] getLocation] 1]}]
    }
    set count [llength $members]
    lappend keyed [list [expr {$sum_arrival / $count}] [expr {$sum_y / $count}] \
      [lmap member $members {lindex $member 0}]]
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $keyed {lindex $entry 0}]]
  set bands {}
  foreach entry $keyed {
    dict lappend bands [expr {int(($latest - [lindex $entry 0]) / $scan_arrival_band_ps)}] $entry
  }
  set start_band [expr {max(0, int(($latest - [dict get $chain_means $chain]) / $scan_arrival_band_ps))}]
  set from_mean {}
  set wrapped {}
  foreach band [lsort -integer [dict keys $bands]] {
    if {$band >= $start_band} {
      lappend from_mean $band
    } else {
      lappend wrapped $band
    }
  }
  set band_order [concat $from_mean $wrapped]
  set order {}
  set sweep 0
  foreach band $band_order {
    set direction [expr {$sweep % 2 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -real $direction -index 1 [dict get $bands $band]] {
      set placed [lmap flop [lindex $entry 2] {list [lindex [$flop getLocation] 1] $flop}]
      lappend order {*}[lmap pair [lsort -integer $direction -index 0 $placed] {lindex $pair 1}]
    }
    incr sweep
  }
  set tail [llength $order]
  while {[incr tail -1] >= 0 && [string match $scan_first_stage_pattern [[lindex $order $tail] getName]]} {}
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  # Reconnect the scan inputs and the path to scan_out
  set scan_out_input [scan_out_entry $tail_net [$block findInst "scan_out${chain}_buffer"]]
  if {$scan_out_input eq ""} {
    error "chain $chain does not end at scan_out${chain}_buffer"
  }
  set loads_before [functional_loads $flops]
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set previous [$block findNet "scan_chain${chain}_head"]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $scan_out_input disconnect
  $scan_out_input connect $previous
  if {[llength [chain_flops $chain]] != [llength $flops]} {
    error "chain $chain has [llength [chain_flops $chain]] flops after restitching, [llength $flops] before"
  }
  if {[functional_loads $flops] ne $loads_before} {
    error "restitching chain $chain moved a load other than a scan input or the path to scan_out"
  }
  incr restitched [llength $order]
  puts $report [format "chain %d  %6d flops  %4d leaves  %2d bands  start band %d  first %s  last %s" $chain \
    [llength $order] [dict size $leaves] [dict size $bands] $start_band [[lindex $order 0] getName] \
    [[lindex $order end] getName]]
}
close $report
puts [exec cat $build_dir/reports/6_scan_chains.rpt]
puts "restitched $restitched scan flops"

# Remove the buffers that restitching left without a load
set removed 0
foreach buffer [lreverse $passed_buffers] {
  set output [[$buffer findITerm Y] getNet]
  set loaded 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {!$loaded && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "removed $removed unloaded buffers of the old scan links"
estimate_parasitics -placement

# Time the design with the tree in place
# The SDC is read again so that the port budgets count from each clock's
# mean register arrival.
detailed_placement
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -skip_last_gasp
repair_hold $cts_hold_margin_ps

# Legalize
# optimize_mirroring is left out. The first legalization of the global
# route stage turns every cell back to its row's orientation, so its gain
# reached no routed design, and the cells it chose depend on the addresses
# of the nets in memory: two builds of one commit differed by one cell.
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage 6_cts

# Sum the slack of one path group at one corner
proc group_slack {group delay scene} {
  set ends [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $scene \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end $ends {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    return [list - 0.0 0]
  }
  return [list [format %.1f [expr {$worst * 1e12}]] [expr {$total * 1e12}] $failing]
}

# Report slack per clock and corner
set handle [open $build_dir/reports/6_cts_timing.rpt w]
puts $handle "Propagated clocks, placement parasitics, times in ps"
puts $handle [format "%-6s %-12s %9s %11s %8s %9s %9s %8s" corner group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach scene {slow fast} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    lassign [group_slack $group max $scene] setup_worst setup_total setup_failing
    lassign [group_slack $group min $scene] hold_worst hold_total hold_failing
    puts $handle [format "%-6s %-12s %9s %11.1f %8d %9s %9.1f %8d" $scene $group \
      $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
  }
}
close $handle
puts [exec cat $build_dir/reports/6_cts_timing.rpt]
report_cts -out_file $build_dir/reports/6_cts_tree.rpt
