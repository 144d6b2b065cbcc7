# Snowbrush-BRX floorplan
source flow/common.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lef_files $macro_lef_files] {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $flow_sdc
set block [ord::get_db_block]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_width [microns [[$lib findSite $site] getWidth]]
    set row_height [microns [[$lib findSite $site] getHeight]]
  }
}
set wanted_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {max(sqrt($wanted_area / $core_aspect), $core_min_height)}]
set core_height [snap_up $core_height $row_height]
set core_width [snap_up [expr {$core_aspect * $core_height}] $site_width]
set core_y $core_margin
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x [snap_up [expr {($core_aspect * $die_height - $core_width) / 2}] $core_margin_grid]
set die_width [expr {$core_width + 2 * $core_x}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Record the outline
set handle [open $build_dir/reports/2_floorplan.rpt w]
puts $handle [format "cell area        %10.1f um2" $cell_area]
puts $handle [format "macro area       %10.1f um2" $macro_area]
puts $handle [format "core             %10.3f x %.3f um" $core_width $core_height]
puts $handle [format "die              %10.3f x %.3f um" $die_width $die_height]
puts $handle [format "utilization      %10.2f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $handle
puts [exec cat $build_dir/reports/2_floorplan.rpt]

# Sum the area of a unit's registers and, optionally, of their fan-in logic
# Synthesis flattens the design, so only registers keep their unit's name.
# Each gate is counted with the first unit, in the order given, whose
# registers it feeds. A channel counts its registers alone, since their
# fan-in logic is placed with the unit that drives them.
set counted [dict create]
proc unit_area {patterns {fanin 1}} {
  global counted
  set cells [get_cells -quiet $patterns]
  if {$fanin} {
    set inputs [get_pins -quiet -of_objects $cells -filter "direction == input"]
    set cells [concat $cells [get_fanin -to $inputs -only_cells -flat]]
  }
  set area 0.0
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [dict exists $counted $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set counted $inst 1
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
set payload_channel_area [unit_area $payload_channel_registers 0]
set parity_channel_area [unit_area $parity_channel_registers 0]
set banded_area [expr {$payload_channel_area + $parity_channel_area}]
foreach {unit patterns} $band_units {
  set unit_areas($unit) [unit_area $patterns]
  set banded_area [expr {$banded_area + $unit_areas($unit)}]
}
if {$banded_area < $band_coverage * $cell_area} {
  error [format "the bands' units hold %.0f of %.0f um2 of cells" $banded_area $cell_area]
}

# Find a buffer macro by its wrapper's instance name
proc find_macro {wrapper} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*.$wrapper.u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}
foreach {wrapper column tier orientation} $macro_plan {
  set master [[find_macro $wrapper] getMaster]
  set macro_width($wrapper) [microns [$master getWidth]]
  set macro_height($wrapper) [microns [$master getHeight]]
}

# Size a channel from its write pin rows
# Each row beside a write pin holds, for both facing macros, the cells that
# serve one pin: its register, its select and its hold buffers.
proc channel_width {wrapper} {
  global channel_cells_per_pin channel_density macro_halo row_height db
  set heights {}
  foreach mterm [[[find_macro $wrapper] getMaster] getMTerms] {
    if {[string match {wd_in*} [$mterm getName]]} {
      set box [$mterm getBBox]
      lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set heights [lsort -integer $heights]
  set pitch [microns [expr {double([lindex $heights end] - [lindex $heights 0]) / ([llength $heights] - 1)}]]
  set width 0.0
  foreach {master count} $channel_cells_per_pin {
    set width [expr {$width + $count * [microns [[$db findMaster $master] getWidth]]}]
  }
  return [list $pitch [expr {2 * $macro_halo + 2 * ($row_height / $pitch) * $width / $channel_density}]]
}
set db [ord::get_db]
lassign [channel_width u_payload_low0] payload_pin_pitch payload_channel
lassign [channel_width u_parity0] parity_pin_pitch parity_channel

# Derive the bands from west to east
# The macro group stands between the packer and the hand-off. Every band
# takes its units' area at one density, the one at which the bands fill the
# core outside the macros and channels.
set bank_height [expr {$macro_height(u_payload_low0) + $macro_height(u_payload_high0) + $macro_halo}]
set parity_height $macro_height(u_parity0)
set group_width [expr {2 * $macro_halo + $macro_width(u_payload_low0) + $payload_channel + $macro_width(u_payload_low1)}]
set parity_width [expr {$macro_width(u_parity0) + $parity_channel + $macro_width(u_parity1)}]
set parity_block [expr {($parity_width + 2 * $macro_halo) * ($parity_height + 2 * $macro_halo)}]
set band_rows [expr {($core_width - $capture_width - $group_width) * $core_height - $parity_block}]
set band_density [expr {($unit_areas(ports) + $unit_areas(packer) + $unit_areas(handoff)) / $band_rows}]
if {$band_density > $band_density_max} {
  error [format "the bands need a density of %.3f, more than %.2f" $band_density $band_density_max]
}
set band_depth [expr {$band_density * $core_height}]
set x $capture_width
dict set bands capture [list 0 $x]
set west $x
set x [expr {$x + $unit_areas(ports) / $band_depth}]
dict set bands ports [list $west $x]
set west $x
set x [expr {$x + $unit_areas(packer) / $band_depth}]
dict set bands packer [list $west $x]
set column_x(bank0) [expr {$x + $macro_halo}]
set column_x(bank1) [expr {$column_x(bank0) + $macro_width(u_payload_low0) + $payload_channel}]
set handoff_west [expr {$column_x(bank1) + $macro_width(u_payload_low1) + $macro_halo}]
set column_x(parity0) [expr {$handoff_west + $macro_halo}]
set column_x(parity1) [expr {$column_x(parity0) + $macro_width(u_parity0) + $parity_channel}]
set macros_east [expr {$column_x(parity1) + $macro_width(u_parity1)}]
dict set bands macros [list $column_x(bank0) $macros_east]
dict set bands handoff [list $handoff_west $core_width]
dict set bands core [list $capture_width $core_width]
if {$bank_height + 2 * $macro_halo > $core_height} {
  error "a payload bank column needs $bank_height um, the core is $core_height um tall"
}

# Record the bands
set handle [open $build_dir/reports/2_floorplan.rpt a]
foreach unit [array names unit_areas] {
  puts $handle [format "%-16s %10.1f um2" "$unit area" $unit_areas($unit)]
}
puts $handle [format "%-16s %10.1f um2, pins %.3f um apart, %.2f um wide" "payload channel" $payload_channel_area $payload_pin_pitch $payload_channel]
puts $handle [format "%-16s %10.1f um2, pins %.3f um apart, %.2f um wide" "parity channel" $parity_channel_area $parity_pin_pitch $parity_channel]
puts $handle [format "%-16s %10.3f" "band density" $band_density]
foreach band {capture ports packer macros handoff} {
  lassign [dict get $bands $band] from to
  puts $handle [format "%-16s %10.2f to %.2f um" "$band band" $from $to]
}
close $handle
puts [exec cat $build_dir/reports/2_floorplan.rpt]

# Place the buffer macros
# Tiers stack from the south edge of the core, the parity pair sits at mid
# height, and the descriptor one halo above parity 1. Every macro is on the
# grid that keeps its pins on M4 tracks and rows.
foreach {wrapper column tier orientation} $macro_plan {
  set inst [find_macro $wrapper]
  switch $tier {
    south  { set y $core_y }
    north  { set y [snap_up [expr {$core_y + $macro_height(u_payload_low0) + $macro_halo}] $placement_grid] }
    middle {
      set y [snap_up [expr {$core_y + ($core_height - $parity_height) / 2}] $placement_grid]
      set middle_top [expr {$y + $parity_height}]
    }
    above  { set y [snap_up [expr {$middle_top + $macro_halo}] $placement_grid] }
  }
  if {$y + $macro_height($wrapper) > $core_y + $core_height} {
    error "$wrapper does not fit in its column"
  }
  set x [expr {$core_x + [snap_up $column_x($column) $site_width]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set halo [dbu $macro_halo]
  $inst setHalo $halo $halo $halo $halo 0
}

# Read the pin order files
# Each file lists one edge. A span line names a band, and optionally a
# fraction of it, and the ports after it are spread evenly over that part
# of the edge in the order listed. A bus range expands in the order written.
proc read_pin_order {file} {
  set handle [open $file]
  set edge ""
  set groups {}
  set span {}
  set names {}
  while {[gets $handle line] >= 0} {
    regsub {#.*} $line {} line
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^edge\s+(west|north|east)$} $line -> edge]} {
      continue
    }
    if {[regexp {^span\s+(\S+)(?:\s+(\S+)\s+(\S+))?$} $line -> band from to]} {
      if {[llength $names]} {
        lappend groups [list $span $names]
      }
      set span [list $band [expr {$from eq "" ? 0.0 : $from}] [expr {$to eq "" ? 1.0 : $to}]]
      set names {}
      continue
    }
    if {$span eq ""} {
      error "$file: port before the first span: $line"
    }
    foreach word $line {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend names "$base\[$bit\]"
        }
      } elseif {[regexp {^\w+(\[\d+\])?$} $word]} {
        lappend names $word
      } else {
        error "$file: cannot read '$word'"
      }
    }
  }
  close $handle
  if {[llength $names]} {
    lappend groups [list $span $names]
  }
  if {$edge eq ""} {
    error "$file: no edge line"
  }
  return [list $edge $groups]
}

# Place the pins of one edge
# Every pin gets its wanted spot in its span, and the pins of the edge are
# then put on free tracks of their layer in order, since place_pin would
# otherwise move them.
proc place_edge {edge groups} {
  global block bands core_x core_y core_width core_height die_width die_height
  global pin_layer_west pin_layer_north pin_layer_east
  set layer [set pin_layer_$edge]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge eq "north" ? [$grid getGridX] : [$grid getGridY]}]
  set wanted {}
  foreach group $groups {
    lassign $group span names
    lassign $span band from to
    if {$edge eq "north"} {
      lassign [dict get $bands $band] band_from band_to
      set origin $core_x
    } elseif {[regexp {^lane(\d)$} $band -> lane]} {
      set band_from [expr {$lane * $core_height / 4 + 2}]
      set band_to [expr {($lane + 1) * $core_height / 4 - 2}]
      set origin $core_y
    } elseif {$band eq "edge"} {
      set band_from 1.0
      set band_to [expr {$core_height - 1.0}]
      set origin $core_y
    } else {
      error "no span '$band' on the $edge edge"
    }
    set start [expr {$origin + $band_from + $from * ($band_to - $band_from)}]
    set length [expr {($to - $from) * ($band_to - $band_from)}]
    set count [llength $names]
    for {set index 0} {$index < $count} {incr index} {
      lappend wanted [list [expr {$start + ($index + 0.5) * $length / $count}] [lindex $names $index]]
    }
  }
  set previous -1
  foreach pair [lsort -real -index 0 $wanted] {
    lassign $pair along name
    set position [lsearch -integer -sorted -bisect $tracks [dbu $along]]
    set position [expr {max($position, 0)}]
    while {[lindex $tracks $position] <= $previous} {
      incr position
    }
    if {$position >= [llength $tracks]} {
      error "no $layer track left for $name on the $edge edge"
    }
    set previous [lindex $tracks $position]
    set along [microns $previous]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# Place every port from the pin order files
# A port that no file names, or that a file names twice, stops the stage.
set placed [dict create]
foreach file $pin_order_files {
  lassign [read_pin_order $file] edge groups
  foreach group $groups {
    foreach name [lindex $group 1] {
      if {[dict exists $placed $name]} {
        error "$file names $name, which [dict get $placed $name] already names"
      }
      if {[$block findBTerm $name] eq "NULL"} {
        error "$file names $name, which is not a port"
      }
      dict set placed $name $file
    }
  }
  place_edge $edge $groups
}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    error "no pin order file names the port [$bterm getName]"
  }
}

# Group each lane's capture registers in a region at its pins
set lane_height [expr {$core_height / 4}]
lassign [dict get $bands capture] capture_west capture_east
set captured {}
for {set lane 0} {$lane < 4} {incr lane} {
  set region [odb::dbRegion_create $block capture_lane$lane]
  set bottom [expr {$core_y + $lane * $lane_height + 1}]
  set top [expr {$core_y + ($lane + 1) * $lane_height - 1}]
  odb::dbBox_create $region [dbu [expr {$core_x + $capture_west}]] [dbu $bottom] \
    [dbu [expr {$core_x + $capture_east}]] [dbu $top]
  $region setRegionType INCLUSIVE
}
foreach inst [$block getInsts] {
  if {[regexp $capture_pattern [string map {\\ ""} [$inst getName]] -> lane]} {
    [$block findRegion capture_lane$lane] addInst $inst
    lappend captured $inst
  }
}
if {[llength $captured] != 4 * 41} {
  error "expected 164 capture registers, found [llength $captured]"
}

# Insert tap cells
# The rows are cut around each macro by its halo, which keeps cells out.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Fix each capture register beside its pin
# The registers are placed here rather than by the global placer, whose
# region mode diverged on groups this small. Each sits in the row nearest
# its pin, slid east past the end caps and taps.
set band_east [dbu [expr {$core_x + $capture_east}]]
set site_dbu [dbu $site_width]
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
set row_ys [lsort -integer [array names row_orient]]
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMin] < $band_east} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach inst $captured {
  regexp {capture_(data|valid)(\[\d+\])?} [string map {\\ ""} [$inst getName]] -> kind bit
  regexp $capture_pattern [string map {\\ ""} [$inst getName]] -> lane
  set port [expr {$kind eq "data" ? "rx_data$lane$bit" : "rx_valid$lane"}]
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row_y [lindex $row_ys 0]
  foreach y $row_ys {
    if {abs($y + [dbu $row_height] / 2 - $pin_y) < abs($row_y + [dbu $row_height] / 2 - $pin_y)} {
      set row_y $y
    }
  }
  set width [[$inst getMaster] getWidth]
  set x [expr {[[$block getCoreArea] xMin] + 4 * $site_dbu}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$site_dbu * int(ceil(double($right - [[$block getCoreArea] xMin]) / $site_dbu)) + [[$block getCoreArea] xMin]}]
        set moved 1
      }
    }
  }
  if {$x + $width > $band_east} {
    error "no room for [$inst getName] in its capture region"
  }
  $inst setOrient $row_orient($row_y)
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  dict lappend occupied $row_y [list $x [expr {$x + $width}]]
}

save_stage 2_floorplan
