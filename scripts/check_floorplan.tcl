# Snowbrush-BRX floorplan check

# Read the settings and database paths
set settings_file flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_file $::env(CHECK_SETTINGS)
}
source $settings_file
set placed_file $build_dir/5_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set placed_file $::env(CHECK_DB)
}
set floorplan_file $build_dir/2_floorplan.odb
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
  set floorplan_file $::env(CHECK_FLOORPLAN_DB)
}
set report_file $build_dir/reports/2_floorplan.rpt
if {[info exists ::env(CHECK_REPORT)]} {
  set report_file $::env(CHECK_REPORT)
}
set utilization_tolerance 1.0
set aspect_tolerance 0.02

# Print one rule's verdict
set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Give a master's area in um2
proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Drop odb's escapes from a name
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Check the utilization at the floorplan
# The core is sized for 52% of the synthesized cell area plus the macros,
# within one point, unless the minimum core height made it larger.
puts "reading $floorplan_file"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isEndCap] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    set used [expr {$used + [area_of [$inst getMaster]]}]
  }
}
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set utilization [expr {100 * $used / ($core_width * $core_height)}]
set target [expr {100 * $core_utilization}]
set at_minimum [expr {$core_height < $core_min_height + 1}]
verdict utilization [expr {abs($utilization - $target) <= $utilization_tolerance
  || ($at_minimum && $utilization < $target)}] \
  [format "%.2f%% of the core, target %.0f%% +- %.1f" $utilization $target $utilization_tolerance]

# Check the core outline
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - $core_aspect) <= $aspect_tolerance}] \
  [format "core %.3f x %.3f um, aspect %.3f, wanted %.2f +- %.2f" $core_width $core_height $aspect $core_aspect $aspect_tolerance]
verdict height [expr {$core_height >= $core_min_height}] \
  [format "core height %.3f um, at least %.0f" $core_height $core_min_height]

# Read the bands and channels from the floorplan report
# The report gives them in um from the core's west edge, to two decimals,
# and must describe this core. A line about a band or channel that does not
# parse fails the check.
puts "reading $report_file"
set bands {}
set channels {}
set report_core {}
set problems {}
if {[catch {open $report_file} handle]} {
  lappend problems "cannot open $report_file"
} else {
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\w+) band\s+(-?[0-9.]+) to (-?[0-9.]+) um$} $line -> band from to]} {
      dict set bands $band [list $from $to]
    } elseif {[regexp {^(\w+) channel\s+[0-9.]+ um2,(?: pins [0-9.]+ um apart,)? ([0-9.]+) um wide$} $line -> channel width]} {
      dict set channels $channel $width
    } elseif {[regexp {^band density\s+([0-9.]+)$} $line -> density]} {
      if {[info exists band_density_max] && $density > $band_density_max} {
        lappend problems "band density $density, more than $band_density_max"
      }
    } elseif {[regexp {^core\s+([0-9.]+) x ([0-9.]+) um$} $line -> width height]} {
      set report_core [list $width $height]
    } elseif {[regexp {band|channel|^core} $line]} {
      lappend problems "cannot read '[string trim $line]'"
    }
  }
  close $handle
}
foreach band {capture ports packer macros handoff} {
  if {![dict exists $bands $band]} {
    lappend problems "no $band band"
  }
}
foreach {west east} {capture ports ports packer} {
  if {[dict exists $bands $west] && [dict exists $bands $east]
      && abs([lindex [dict get $bands $west] 1] - [lindex [dict get $bands $east] 0]) > 0.01} {
    lappend problems "the $west band does not end where the $east band starts"
  }
}
foreach channel {payload parity} {
  if {![dict exists $channels $channel]} {
    lappend problems "no $channel channel"
  }
}
if {[llength $report_core] != 2} {
  lappend problems "no core size"
} elseif {abs([lindex $report_core 0] - $core_width) > 0.001 || abs([lindex $report_core 1] - $core_height) > 0.001} {
  lappend problems "core [join $report_core " x "] um, database [format "%.3f x %.3f" $core_width $core_height]"
}
verdict floorplan_report [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[dict size $bands] bands, [dict size $channels] channels"}]

# Give a band's edges in um, or nothing if the report lacks it
proc band_edges {band} {
  global bands
  if {[dict exists $bands $band]} {
    return [dict get $bands $band]
  }
  return {}
}

# Allow for the site grid and the report's rounding
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set band_tolerance [expr {$site_width + 0.01}]

# Open the placed database
puts "reading $placed_file"
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Check macro halos and keep-outs
# Every macro needs its halo, and no row or standard cell may enter it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo_needed [expr {round($macro_halo * $dbu)}]
set keepouts {}
set bad_halo {}
foreach macro $macros {
  set halo [$macro getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_needed || [$halo yMin] < $halo_needed
      || [$halo xMax] < $halo_needed || [$halo yMax] < $halo_needed} {
    lappend bad_halo [plain [$macro getName]]
  }
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_needed}] [expr {[$box yMin] - $halo_needed}] \
    [expr {[$box xMax] + $halo_needed}] [expr {[$box yMax] + $halo_needed}]]
}
proc overlaps {box keepouts} {
  lassign $box x1 y1 x2 y2
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      return 1
    }
  }
  return 0
}
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} {
    incr intruders
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} {
      incr intruders
    }
  }
}
verdict macro_count [expr {[llength $macros] == 7}] "[llength $macros] macros"
verdict halos [expr {[llength $bad_halo] == 0 && $intruders == 0}] \
  "[llength $bad_halo] macros without a $macro_halo um halo, $intruders rows or cells inside a halo"

# Check macro orientations
# Bank 0 and parity 0 face east (MY), while bank 1, parity 1 and the
# descriptor face west (R0). The plan in the settings must follow this,
# and every macro must be placed as planned.
set column_face {bank0 east bank1 west parity0 east parity1 west}
set face_orientation {east MY west R0}
set wrong {}
set planned {}
set columns {}
foreach {wrapper column tier orientation} $macro_plan {
  if {![dict exists $column_face $column]} {
    lappend wrong "$wrapper in unknown column $column"
    continue
  }
  set face [dict get $column_face $column]
  if {$orientation ne [dict get $face_orientation $face]} {
    lappend wrong "$wrapper planned $orientation in $column"
  }
  set found {}
  foreach macro $macros {
    if {[string match "*.$wrapper.u_macro" [plain [$macro getName]]]} {
      lappend found $macro
    }
  }
  if {[llength $found] != 1} {
    lappend wrong "$wrapper has [llength $found] macros"
    continue
  }
  set macro [lindex $found 0]
  if {[dict exists $columns $column $tier]} {
    lappend wrong "$wrapper shares the $tier tier of $column"
  }
  dict set planned $wrapper [list $macro $column $tier]
  dict set columns $column $tier $macro
  if {[$macro getOrient] ne $orientation} {
    lappend wrong "$wrapper is [$macro getOrient], planned $orientation"
  }
}
if {[dict size $planned] != [llength $macros]} {
  lappend wrong "the plan places [dict size $planned] of [llength $macros] macros"
}
verdict orientations [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong "; "] : "[dict size $planned] macros as planned"}]

# Check that each macro's pins face its channel
set wrong {}
set facing 0
dict for {wrapper entry} $planned {
  lassign $entry macro column tier
  set face [dict get $column_face $column]
  set box [$macro getBBox]
  set count 0
  set off 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set pin [$iterm getBBox]
    if {$face eq "east" && [$pin xMax] != [$box xMax] || $face eq "west" && [$pin xMin] != [$box xMin]} {
      incr off
    }
  }
  if {$count == 0 || $off > 0} {
    lappend wrong "$wrapper has $off of $count pins off its $face edge"
  } else {
    incr facing $count
  }
}
verdict macro_pins [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong "; "] : "$facing pins on the edges that face the channels"}]

# Check the channels
# The two columns of a pair stand at the same heights, their facing edges
# are the report's channel width apart, and no macro enters the channel
# over the height that they share.
set wrong {}
set widths {}
foreach {channel west_column east_column} {payload bank0 bank1 parity parity0 parity1} {
  if {![dict exists $columns $west_column] || ![dict exists $columns $east_column]} {
    lappend wrong "no $west_column and $east_column pair"
    continue
  }
  set west_edges {}
  dict for {tier macro} [dict get $columns $west_column] {
    lappend west_edges [[$macro getBBox] xMax]
  }
  set east_edges {}
  set shared {}
  dict for {tier macro} [dict get $columns $east_column] {
    lappend east_edges [[$macro getBBox] xMin]
    if {[dict exists $columns $west_column $tier]} {
      set twin [dict get $columns $west_column $tier]
      if {[[$twin getBBox] yMin] != [[$macro getBBox] yMin]} {
        lappend wrong "the $tier tier of $west_column and $east_column is at two heights"
      }
      lappend shared [[$macro getBBox] yMin] [[$macro getBBox] yMax] [[$twin getBBox] yMin] [[$twin getBBox] yMax]
    }
  }
  set left [tcl::mathfunc::max {*}$west_edges]
  set right [tcl::mathfunc::min {*}$east_edges]
  set width [expr {double($right - $left) / $dbu}]
  if {[llength $shared] == 0 || $width <= 0} {
    lappend wrong "$west_column and $east_column do not face each other"
    continue
  }
  if {[dict exists $channels $channel]} {
    if {abs($width - [dict get $channels $channel]) > $band_tolerance} {
      lappend wrong [format "%s channel %.3f um wide, the report gives %s" $channel $width [dict get $channels $channel]]
    }
  } else {
    lappend wrong "no $channel channel width in the report"
  }
  set channel_box [list $left [tcl::mathfunc::min {*}$shared] $right [tcl::mathfunc::max {*}$shared]]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[overlaps $channel_box [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]} {
      lappend wrong "[plain [$macro getName]] enters the $channel channel"
    }
  }
  lappend widths [format "%s %.3f um" $channel $width]
}
verdict macro_channels [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong "; "] : "pairs face each other across clear channels, [join $widths ", "]"}]

# Check the stacking
# Each column keeps one x. A bank has bits 127:0 south and bits 255:128 north
# at least a halo apart, the parity pair stands at mid height within one
# placement grid step, and the descriptor at least a halo above parity 1.
set wrong {}
set column_tiers {bank0 {north south} bank1 {north south} parity0 middle parity1 {above middle}}
dict for {column tiers} $column_tiers {
  set found [expr {[dict exists $columns $column] ? [lsort [dict keys [dict get $columns $column]]] : {}}]
  if {$found ne $tiers} {
    lappend wrong "$column has tiers {$found}, planned {$tiers}"
    continue
  }
  set xs {}
  dict for {tier macro} [dict get $columns $column] {
    lappend xs [[$macro getBBox] xMin]
  }
  if {[llength [lsort -unique $xs]] != 1} {
    lappend wrong "$column macros stand at [llength [lsort -unique $xs]] x positions"
  }
}
dict for {wrapper entry} $planned {
  set tier [lindex $entry 2]
  if {[string match u_payload_low* $wrapper] && $tier ne "south" || [string match u_payload_high* $wrapper] && $tier ne "north"} {
    lappend wrong "$wrapper in the $tier tier"
  }
}
set core_box [$block getCoreArea]
set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2.0}]
foreach {column lower upper} {bank0 south north bank1 south north parity1 middle above} {
  if {[dict exists $columns $column $lower] && [dict exists $columns $column $upper]} {
    set gap [expr {[[[dict get $columns $column $upper] getBBox] yMin] - [[[dict get $columns $column $lower] getBBox] yMax]}]
    if {$gap < $halo_needed} {
      lappend wrong [format "the %s macro of %s is %.3f um above the %s one" $upper $column [expr {double($gap) / $dbu}] $lower]
    }
  }
}
foreach column {parity0 parity1} {
  if {[dict exists $columns $column middle]} {
    set box [[dict get $columns $column middle] getBBox]
    set offset [expr {(([$box yMin] + [$box yMax]) / 2.0 - $core_middle) / $dbu}]
    if {abs($offset) > $placement_grid} {
      lappend wrong [format "%s is %.3f um off the core's mid height" $column $offset]
    }
  }
}
verdict macro_stacking [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong "; "] : "banks in one column each, parity pair at mid height, descriptor above parity 1"}]

# Check the macros against the bands
# Every macro lies inside the core and the report's macros band, and its
# halo stays clear of the capture band.
set wrong {}
set macro_band [band_edges macros]
set capture_band [band_edges capture]
if {$macro_band eq "" || $capture_band eq ""} {
  lappend wrong "no macros or capture band in the report"
} else {
  foreach macro $macros {
    set box [$macro getBBox]
    set west [expr {double([$box xMin] - [$core_box xMin]) / $dbu}]
    set east [expr {double([$box xMax] - [$core_box xMin]) / $dbu}]
    set name [plain [$macro getName]]
    if {$west < [lindex $macro_band 0] - $band_tolerance || $east > [lindex $macro_band 1] + $band_tolerance} {
      lappend wrong [format "%s spans %.3f to %.3f um, outside the macros band" $name $west $east]
    }
    if {$west - $macro_halo < [lindex $capture_band 1]} {
      lappend wrong "the halo of $name enters the capture band"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
        || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
      lappend wrong "$name leaves the core"
    }
  }
}
verdict macro_bands [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $macros] macros in the macros band [join $macro_band " to "] um, clear of the capture band"}]

# Check pin edges and layers
# rx_* must be on the west, except the lane resets, ho_* and mk_* on the
# east and everything else on the north. Each pin is on the settings' layer
# for its edge, whose tracks must cross that edge.
set horizontal {}
set vertical {}
lassign $signal_layers lowest highest
for {set level [[$tech findLayer $lowest] getRoutingLevel]} {$level <= [[$tech findLayer $highest] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal [$layer getName]
  } else {
    lappend vertical [$layer getName]
  }
}
set misplaced {}
set south 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    incr south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  if {[string match rx_* $name] && ![string match rx_rst_n* $name]} {
    set wanted west
  } elseif {[string match ho_* $name] || [string match mk_* $name]} {
    set wanted east
  } else {
    set wanted north
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name on $edge"
  } elseif {$edge in {west east} && $layer ni $horizontal || $edge eq "north" && $layer ni $vertical
      || $layer ne [set pin_layer_$edge]} {
    lappend misplaced "$name on $layer"
  }
  set edge_of($name) $edge
  set along($name) [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
}
verdict south_edge [expr {$south == 0}] "$south pins on the south edge"
verdict pin_edges [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : "$signal_pins pins on their edges"}]

# Read a pin order file into its edge and its spans
# A span line names a band and optionally a part of it, given as fractions.
# The ports after it follow in the order listed, and a bus range expands in
# the order written.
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
    if {[regexp {^edge\s+(\w+)$} $line -> edge]} {
      continue
    }
    if {[regexp {^span\s+(\w+)(?:\s+([0-9.]+)\s+([0-9.]+))?$} $line -> band from to]} {
      if {[llength $names]} {
        lappend groups [list $span $names]
      }
      set span [list $band [expr {$from eq "" ? 0.0 : $from}] [expr {$to eq "" ? 1.0 : $to}]]
      set names {}
      continue
    }
    if {$span eq ""} {
      close $handle
      error "$file has a port before its first span: $line"
    }
    foreach word [split $line] {
      if {$word eq ""} {
        continue
      }
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend names "$base\[$bit\]"
        }
      } elseif {[regexp {^\w+(\[\d+\])?$} $word]} {
        lappend names $word
      } else {
        close $handle
        error "$file: cannot read '$word'"
      }
    }
  }
  close $handle
  if {[llength $names]} {
    lappend groups [list $span $names]
  }
  if {$edge ni {west north east}} {
    error "$file gives no west, north or east edge"
  }
  return [list $edge $groups]
}

# Check the pins against the pin order files
# Every port is named exactly once and lies on its file's edge, within its
# span, in the file's order from south to north or from west to east. The
# order holds within each span, since the core_clk chains share the north
# edge with the other groups. A pin may stand a little past its span's end,
# where the pins before it took the tracks.
set span_tolerance 1.0
set problems {}
set named {}
set in_order 0
foreach file $pin_order_files {
  if {[catch {read_pin_order $file} result]} {
    lappend problems $result
    continue
  }
  lassign $result edge groups
  set origin [expr {$edge eq "north" ? [$core_box xMin] : [$core_box yMin]}]
  foreach group $groups {
    set previous ""
    lassign $group span names
    lassign $span band from to
    if {$edge eq "north" && $band eq "core" && [band_edges capture] ne ""} {
      set limits [list [lindex [band_edges capture] 1] $core_width]
    } elseif {$edge eq "north" && $band ne "edge"} {
      set limits [band_edges $band]
    } elseif {$edge ne "north" && [regexp {^lane([0-3])$} $band -> lane]} {
      set limits [list [expr {$lane * $core_height / 4}] [expr {($lane + 1) * $core_height / 4}]]
    } elseif {$band eq "edge"} {
      set limits [list 0 [expr {$edge eq "north" ? $core_width : $core_height}]]
    } else {
      set limits {}
    }
    if {$limits eq ""} {
      lappend problems "$file spans $band, which has no edges on the $edge"
      set low ""
    } else {
      lassign $limits band_from band_to
      set low [expr {$band_from + $from * ($band_to - $band_from)}]
      set high [expr {$band_from + $to * ($band_to - $band_from)}]
    }
    foreach name $names {
      if {[dict exists $named $name]} {
        lappend problems "$file names $name, which [dict get $named $name] already names"
        continue
      }
      dict set named $name $file
      if {![info exists edge_of($name)]} {
        lappend problems "$file names $name, which is not a port with one pin"
        continue
      }
      if {$edge_of($name) ne $edge} {
        lappend problems "$name is on the $edge_of($name) edge, $file gives $edge"
        continue
      }
      set position [expr {double($along($name) - $origin) / $dbu}]
      if {$previous ne "" && $along($name) <= $along($previous)} {
        lappend problems "$name is not past $previous"
      } elseif {$low ne "" && ($position < $low - $span_tolerance || $position > $high + $span_tolerance)} {
        lappend problems [format "%s at %.3f um, outside its span %s %.3f to %.3f" $name $position $band $low $high]
      } else {
        incr in_order
      }
      set previous $name
    }
  }
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
    if {![dict exists $named [$bterm getName]]} {
      lappend problems "no pin order file names [$bterm getName]"
    }
  }
}
set detail "$in_order of $ports ports in file order within their spans"
if {[llength $problems]} {
  set detail [join [lrange $problems 0 9] "; "]
  if {[llength $problems] > 10} {
    append detail "; [expr {[llength $problems] - 10}] more"
  }
}
verdict pin_order [expr {[llength $problems] == 0 && $in_order == $ports}] $detail

# Check the lane order on the west
# Lane 0 is southmost, lanes do not interleave, and each lane clock has at
# least a third of its lane's data pins on either side.
set problems {}
set previous_top ""
for {set lane 0} {$lane < 4} {incr lane} {
  set positions {}
  set data {}
  foreach name [array names along rx_*$lane*] {
    if {[regexp "^rx_(clk|valid)$lane\$|^rx_data$lane\\\[" $name]} {
      lappend positions $along($name)
      if {[string match rx_data* $name]} {
        lappend data $along($name)
      }
    }
  }
  if {[llength $positions] == 0 || ![info exists along(rx_clk$lane)]} {
    lappend problems "lane $lane has no pins"
    continue
  }
  set bottom [tcl::mathfunc::min {*}$positions]
  set top [tcl::mathfunc::max {*}$positions]
  if {$previous_top ne "" && $bottom <= $previous_top} {
    lappend problems "lane $lane is not north of lane [expr {$lane - 1}]"
  }
  set previous_top $top
  set below 0
  foreach position $data {
    if {$position < $along(rx_clk$lane)} {
      incr below
    }
  }
  set above [expr {[llength $data] - $below}]
  if {min($below, $above) < [llength $data] / 3.0} {
    lappend problems "rx_clk$lane has $below data pins below and $above above"
  }
}
verdict lane_order [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "lanes 0 to 3 from the south, each clock amid its data"}]

# Check the capture regions
# Each lane's capture registers must sit in the report's capture band.
set band_east [$core_box xMin]
if {$capture_band ne ""} {
  set band_east [expr {[$core_box xMin] + round([lindex $capture_band 1] * $dbu)}]
}
set outside 0
set captured 0
foreach inst [$block getInsts] {
  if {[regexp $capture_pattern [plain [$inst getName]] -> lane]} {
    incr captured
    set region [$inst getRegion]
    if {$region eq "NULL" || [$region getName] ne "capture_lane$lane"} {
      incr outside
      continue
    }
    set inst_box [$inst getBBox]
    set region_box [lindex [$region getBoundaries] 0]
    if {[$inst_box xMax] > $band_east || [$inst_box xMin] < [$region_box xMin] || [$inst_box xMax] > [$region_box xMax]
        || [$inst_box yMin] < [$region_box yMin] || [$inst_box yMax] > [$region_box yMax]} {
      incr outside
    }
  }
}
verdict capture_regions [expr {$captured == 164 && $outside == 0 && $capture_band ne ""}] \
  [expr {$capture_band eq "" ? "no capture band in the report" : "$captured capture registers, $outside outside their lane's region"}]

# Trace a net back to its clock port
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Follow a scan net through buffers to the next SI pin or scan output
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $iterm
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Check the scan chains
# Each chain runs from scan_in[k] to scan_out[k] through flops of one clock
# domain, the domain that the settings give it, and does not end on a
# synchronizer's first stage. Every scan flop is on a chain, and every scan
# input starts one.
set chain_clock {}
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    dict set chain_clock $chain $clock
  }
}
set problems {}
set on_chains 0
set stitched 0
dict for {chain clock} $chain_clock {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend problems "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set end ""
  array unset visited
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      set end [$next getName]
      break
    }
    set flop [$next getInst]
    if {[info exists visited($flop)]} {
      break
    }
    set visited($flop) 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]" || [llength $flops] == 0} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  incr stitched
  set clocks {}
  foreach flop $flops {
    dict incr clocks [clock_root [[$flop findITerm CLK] getNet]]
  }
  if {[dict keys $clocks] ne [list $clock]} {
    lappend problems "chain $chain is clocked by [dict keys $clocks], planned $clock"
  }
  if {[string match $scan_first_stage_pattern [plain [[lindex $flops end] getName]]]} {
    lappend problems "chain $chain ends on [plain [[lindex $flops end] getName]]"
  }
  incr on_chains [llength $flops]
  puts [format "  chain %d  %-9s %6d flops" $chain $clock [llength $flops]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
if {$on_chains != $scan_flops} {
  lappend problems "$on_chains of $scan_flops scan flops are on chains"
}
set scan_ports 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr scan_ports
  }
}
if {$scan_ports != [dict size $chain_clock]} {
  lappend problems "$scan_ports scan inputs for [dict size $chain_clock] planned chains"
}
verdict scan_chains [expr {$stitched == [dict size $chain_clock] && [llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "$stitched chains, one clock domain each, $on_chains flops"}]

# Check the routing layers
# Signals route on M2 to M7, and M7 is the lock's top layer. The database
# and the settings must agree.
set lock_top ""
set handle [open signoff/brx.limits.toml]
regexp {\ntop_layer\s*=\s*"(\w+)"} [read $handle] -> lock_top
close $handle
set db_lowest none
set db_highest none
if {[$tech findRoutingLayer [$block getMinRoutingLayer]] ne "NULL" && [$tech findRoutingLayer [$block getMaxRoutingLayer]] ne "NULL"} {
  set db_lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set db_highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
}
verdict routing_layers [expr {$signal_layers eq {M2 M7} && $highest eq $lock_top
  && $db_lowest eq $lowest && $db_highest eq $highest}] \
  "settings $lowest to $highest, database $db_lowest to $db_highest, lock top layer $lock_top"

if {$failures} {
  puts "floorplan check: $failures rules failed"
  exit 1
}
puts "floorplan check: all rules pass"
