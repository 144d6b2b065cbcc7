# Cell and outline report
source flow/settings.tcl

# Take the databases and the report from the environment
set final_file $build_dir/final.odb
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set final_file $::env(ODB)
}
set floorplan_file $build_dir/2_floorplan.odb
if {[info exists ::env(FLOORPLAN_ODB)] && $::env(FLOORPLAN_ODB) ne ""} {
  set floorplan_file $::env(FLOORPLAN_ODB)
}
set out $build_dir/reports/cell_report.rpt
if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  set out $::env(OUT)
}
set slvt_limit_pct 35.0
set utilization_tolerance 1.0
set aspect_tolerance 0.02

# Stop on an input that can't be read
proc give_up {reason} {
  puts "cell_report: FAIL, $reason"
  exit 1
}

# Open one database on its own
proc open_block {file} {
  if {![file isfile $file]} {
    give_up "missing database $file"
  }
  puts "cell_report: reading $file"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    give_up "could not read $file: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    give_up "$file holds no block"
  }
  return [$chip getBlock]
}

# Sort instances into cells, taps, fillers and macros
# Fillers are every CORE SPACER master, decaps included. Taps are the well
# taps and any end caps. Every other standard-cell instance counts as a cell,
# ties, clock buffers and antenna diodes included.
proc tally {block} {
  set dbu [$block getDbUnitsPerMicron]
  foreach group {cells LVT SLVT taps fillers macros} {
    set count($group) 0
    set area($group) 0.0
  }
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set groups macros
    } elseif {$type eq "CORE_SPACER"} {
      set groups fillers
    } elseif {$type eq "CORE_WELLTAP" || [$master isEndCap]} {
      set groups taps
    } elseif {[regexp {_ASAP7_75t_L$} [$master getName]]} {
      set groups {cells LVT}
    } elseif {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
      set groups {cells SLVT}
    } else {
      set groups cells
      lappend unknown [$master getName]
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach group $groups {
      incr count($group)
      set area($group) [expr {$area($group) + $size}]
    }
  }
  set result [dict create unknown [lsort -unique $unknown]]
  foreach group [array names count] {
    dict set result $group [dict create count $count($group) area $area($group)]
  }
  return $result
}

# Give a rectangle in microns
proc outline {rect dbu} {
  return [list [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
    [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
}

proc outline_text {box} {
  lassign $box x1 y1 x2 y2
  return [format "(%.3f %.3f) (%.3f %.3f), %.3f x %.3f um" $x1 $y1 $x2 $y2 [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# Read both databases
set floorplan_block [open_block $floorplan_file]
set final_block [open_block $final_file]
set dbu [$final_block getDbUnitsPerMicron]
set floorplan_dbu [$floorplan_block getDbUnitsPerMicron]
set floorplan [tally $floorplan_block]
set final [tally $final_block]
if {[dict get $final cells count] == 0} {
  give_up "$final_file has no standard cells"
}
if {[dict get $floorplan cells count] == 0} {
  give_up "$floorplan_file has no standard cells"
}

# Collect the results
set rows {}
set failures {}
proc result {item value limit ok} {
  global rows failures
  lappend rows [list $item $value $limit [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    lappend failures $item
  }
}

proc figure {item value} {
  global rows
  lappend rows [list $item $value none -]
}

# Check the SLVT share
set cells [dict get $final cells count]
set slvt [dict get $final SLVT count]
set slvt_pct [expr {100.0 * $slvt / $cells}]
result slvt_share_pct [format "%.2f (%d of %d)" $slvt_pct $slvt $cells] "at most [format %.0f $slvt_limit_pct]" \
  [expr {$slvt_pct <= $slvt_limit_pct}]
set unknown [dict get $final unknown]
result other_flavour_masters [llength $unknown] 0 [expr {[llength $unknown] == 0}]

# Check the die and core outlines
# The die must be a plain rectangle and keep the floorplan's outline.
set die_polygon [$final_block getDieAreaPolygon]
set die [outline [$final_block getDieArea] $dbu]
set core [outline [$final_block getCoreArea] $dbu]
set floorplan_die [outline [$floorplan_block getDieArea] $floorplan_dbu]
set floorplan_core [outline [$floorplan_block getCoreArea] $floorplan_dbu]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
if {$die_width <= 0 || $die_height <= 0 || $core_width <= 0 || $core_height <= 0} {
  give_up "$final_file has no die or core outline"
}
result die_rectangle [expr {[$die_polygon isRect] ? "yes" : "no"}] yes [$die_polygon isRect]
result die_outline [outline_text $die] "as at the floorplan" [expr {$die eq $floorplan_die}]
result core_outline [outline_text $core] "as at the floorplan" [expr {$core eq $floorplan_core}]
set die_area [expr {$die_width * $die_height}]
figure die_area_um2 [format %.1f $die_area]
set die_aspect [expr {$die_width / $die_height}]
result die_aspect [format %.3f $die_aspect] [format "%.2f +- %.2f" $core_aspect $aspect_tolerance] \
  [expr {abs($die_aspect - $core_aspect) <= $aspect_tolerance}]
set core_aspect_found [expr {$core_width / $core_height}]
result core_aspect [format %.3f $core_aspect_found] [format "%.2f +- %.2f" $core_aspect $aspect_tolerance] \
  [expr {abs($core_aspect_found - $core_aspect) <= $aspect_tolerance}]

# Check the utilization
# Utilization is the area of cells and macros over the core area. The
# minimum height can make the floorplan's core larger than 52% asks, and
# then only a lower utilization is allowed.
lassign $floorplan_core x1 y1 x2 y2
set floorplan_core_area [expr {($x2 - $x1) * ($y2 - $y1)}]
set floorplan_used [expr {[dict get $floorplan cells area] + [dict get $floorplan macros area]}]
set floorplan_utilization [expr {100.0 * $floorplan_used / $floorplan_core_area}]
set target [expr {100.0 * $core_utilization}]
set at_minimum [expr {($y2 - $y1) < $core_min_height + 1}]
result utilization_floorplan_pct [format %.2f $floorplan_utilization] [format "%.0f +- %.1f" $target $utilization_tolerance] \
  [expr {abs($floorplan_utilization - $target) <= $utilization_tolerance || ($at_minimum && $floorplan_utilization < $target)}]
set final_used [expr {[dict get $final cells area] + [dict get $final macros area]}]
figure utilization_final_pct [format %.2f [expr {100.0 * $final_used / ($core_width * $core_height)}]]

# Take the hold census files and the limit from the environment
# The census files come from scripts/hold_census.tcl, one for each corner
# and mode. HOLD_BUFFER_LIMIT, or hold_buffer_limit in the settings, bounds
# the count of hold buffers.
set census_dir $build_dir/reports
if {[info exists ::env(CENSUS_DIR)] && $::env(CENSUS_DIR) ne ""} {
  set census_dir $::env(CENSUS_DIR)
}
set census_sessions {slow func fast func slow shift fast shift}
set hold_pattern {^hold[0-9]+$}
set hold_limit none
if {[info exists hold_buffer_limit]} {
  set hold_limit $hold_buffer_limit
}
if {[info exists ::env(HOLD_BUFFER_LIMIT)] && $::env(HOLD_BUFFER_LIMIT) ne ""} {
  set hold_limit $::env(HOLD_BUFFER_LIMIT)
}
if {$hold_limit ne "none" && ![string is digit -strict $hold_limit]} {
  give_up "the hold buffer limit must be a whole number, not '$hold_limit'"
}

# Find the hold buffers and their masters
set hold_buffers [dict create]
set hold_masters [dict create]
foreach inst [$final_block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    dict set hold_buffers [$inst getName] $inst
    dict incr hold_masters [[$inst getMaster] getName]
  }
}

# Link the buffers into chains and class their other loads
# A buffer counts once for each kind of load it drives.
set hold_parent [dict create]
set hold_children [dict create]
set load_kinds {scan_input sram_input register logic output_port}
foreach kind $load_kinds {
  set direct_loads($kind) 0
}
proc load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return sram_input
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return scan_input
  }
  if {[regexp {^(S?DFF|SDF|ASYNC_DFF|ICG|DHL|DLL)} [$master getName]]} {
    return register
  }
  return logic
}
dict for {name inst} $hold_buffers {
  set kinds {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [dict exists $hold_buffers [[$other getInst] getName]]} {
          dict set hold_parent $name [[$other getInst] getName]
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} {
          continue
        }
        set load [[$other getInst] getName]
        if {[dict exists $hold_buffers $load]} {
          dict lappend hold_children $name $load
        } else {
          lappend kinds [load_kind $other]
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend kinds output_port
      }
    }
  }
  foreach kind [lsort -unique $kinds] {
    incr direct_loads($kind)
  }
}
set hold_chains [dict create]
foreach root [lsort -dictionary [dict keys $hold_buffers]] {
  if {[dict exists $hold_parent $root]} {
    continue
  }
  set members [list $root]
  for {set index 0} {$index < [llength $members]} {incr index} {
    set member [lindex $members $index]
    if {[dict exists $hold_children $member]} {
      lappend members {*}[lsort -dictionary [dict get $hold_children $member]]
    }
  }
  dict set hold_chains $root $members
}

# Read one census file
# Every line must parse and every hold buffer of the database must appear
# exactly once, in the chain that the database gives it. Returns the worst
# hold slack and the rows by chain, and adds each problem to census_problems.
set census_problems {}
proc census_problem {text} {
  global census_problems
  lappend census_problems "census: FAIL, $text"
}

proc read_census {file corner mode} {
  global hold_buffers hold_chains final_file
  set tail [file tail $file]
  if {![file isfile $file]} {
    census_problem "$tail is missing"
    return {}
  }
  if {[file size $file] == 0} {
    census_problem "$tail is empty"
    return {}
  }
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set row_pattern [string map [list NUMBER {(-?[0-9]+\.[0-9]{3}|-)}] \
    {^([^\t,]+)\t([^\t,]+(?:,[^\t,]+)*)\t([0-9]+)\tNUMBER\tNUMBER\tNUMBER\t(scan|sram|functional|none)\t([^\t]+)\t([^\t]+)$}]
  set worst ""
  set rows [dict create]
  set named [dict create]
  set shown 0
  set ended 0
  set line_number 0
  foreach line $lines {
    incr line_number
    set problem ""
    if {$ended} {
      set problem "line $line_number follows the end line"
    } elseif {$line_number == 1} {
      if {![regexp {^# hold_census\t(slow|fast)\t(func|shift)\t[^\t]+\t[^\t]+\t(-?[0-9]+\.[0-9]{3})$} $line -> found_corner found_mode worst]} {
        set problem "line 1 is not a census title"
      } elseif {$found_corner ne $corner || $found_mode ne $mode} {
        set problem "holds $found_corner $found_mode, not $corner $mode"
      }
    } elseif {$line_number == 2} {
      if {$line ne [join {chain buffers on_path slack_ps delay_ps margin_ps kind clock endpoint} \t]} {
        set problem "line 2 is not the census columns"
      }
    } elseif {[regexp {^# end\t([0-9]+) chains\t([0-9]+) buffers$} $line -> chains buffers]} {
      set ended 1
      if {$chains != [dict size $rows] || $buffers != [dict size $named]} {
        set problem "ends with $chains chains and $buffers buffers, but lists [dict size $rows] and [dict size $named]"
      }
    } elseif {![regexp $row_pattern $line -> chain members on_path slack delay margin kind clock endpoint]
        || ($slack eq "-") != ($kind eq "none")
        || ($slack eq "-") != ($delay eq "-") || ($slack eq "-") != ($margin eq "-")
        || ($slack eq "-") != ($on_path == 0)} {
      set problem "line $line_number is not a census line"
    } else {
      set members [split $members ,]
      foreach member $members {
        if {![dict exists $hold_buffers $member]} {
          set problem "line $line_number names $member, which is not a hold buffer of [file tail $final_file]"
        } elseif {[dict exists $named $member]} {
          set problem "line $line_number names $member a second time"
        }
        dict set named $member 1
      }
      if {$problem eq "" && ([lindex $members 0] ne $chain || ![dict exists $hold_chains $chain]
          || [lsort [dict get $hold_chains $chain]] ne [lsort $members])} {
        set problem "line $line_number gives chain $chain other buffers than [file tail $final_file]"
      }
      dict set rows $chain [dict create slack $slack delay $delay margin $margin kind $kind clock $clock \
        endpoint $endpoint size [llength $members]]
    }
    if {$problem ne ""} {
      incr shown
      if {$shown <= 5} {
        census_problem "$tail $problem"
      }
    }
  }
  if {$shown > 5} {
    census_problem "$tail has [expr {$shown - 5}] more problems"
  }
  if {$line_number > 0 && !$ended} {
    census_problem "$tail has no end line"
  }
  set missed {}
  foreach name [lsort -dictionary [dict keys $hold_buffers]] {
    if {![dict exists $named $name]} {
      lappend missed $name
    }
  }
  if {[llength $missed]} {
    census_problem "$tail misses [llength $missed] of the [dict size $hold_buffers] hold buffers of [file tail $final_file], [join [lrange $missed 0 4] {, }]"
  }
  return [list $worst $rows]
}

# Read the census of every corner and mode
set census {}
foreach {corner mode} $census_sessions {
  set file $census_dir/hold_census_${corner}_$mode.tsv
  puts "cell_report: reading $file"
  lappend census [list "$corner $mode" [file tail $file] {*}[read_census $file $corner $mode]]
}

# Sum the census by chain
# A chain is needed where its worst hold path's slack less its own delay
# is negative. It takes the endpoint kind and capture clock of the session
# where that difference is least.
set hold_count [dict size $hold_buffers]
foreach grouping {by_kind by_clock by_need by_margin} {
  set $grouping [dict create]
}
set margin_bins {{0 5 "0 to 5"} {5 10 "5 to 10"} {10 15 "10 to 15"} {15 25 "15 to 25"} {25 1e30 "25 and over"}}
foreach session $census {
  set name [lindex $session 0]
  set chains_timed($name) 0
  set chains_needed($name) 0
  set buffers_needed($name) 0
}
if {[llength $census_problems] == 0} {
  dict for {root members} $hold_chains {
    set size [llength $members]
    set least ""
    set needed {}
    foreach session $census {
      lassign $session name tail worst session_rows
      set row [dict get $session_rows $root]
      if {[dict get $row margin] eq "-"} {
        continue
      }
      incr chains_timed($name)
      if {[dict get $row margin] < 0} {
        lappend needed $name
        incr chains_needed($name)
        incr buffers_needed($name) $size
      }
      if {$least eq "" || [dict get $row margin] < [dict get $least margin]} {
        set least $row
      }
    }
    if {$least eq ""} {
      set kind none
      set clock none
      set bin "no hold path"
    } else {
      set kind [dict get $least kind]
      set clock [dict get $least clock]
      set margin [dict get $least margin]
      set bin ""
      foreach limits $margin_bins {
        lassign $limits low high label
        if {$margin >= $low && $margin < $high} {
          set bin $label
        }
      }
    }
    set need [expr {[llength $needed] ? [join $needed {, }] : "none"}]
    set column [expr {[llength $needed] ? "buffers_needed" : "buffers_unneeded"}]
    foreach {grouping key} [list by_kind $kind by_clock $clock by_need $need] {
      dict update $grouping $key entry {
        dict incr entry chains
        dict incr entry buffers $size
        dict incr entry $column $size
      }
    }
    if {![llength $needed]} {
      dict update by_margin $bin entry {
        dict incr entry chains
        dict incr entry buffers $size
      }
    }
  }
}

# Check the count of hold buffers
set hold_ok [expr {[llength $census_problems] == 0 && ($hold_limit eq "none" || $hold_count <= $hold_limit)}]
result hold_buffers "$hold_count in [dict size $hold_chains] chains" \
  [expr {$hold_limit eq "none" ? "none" : "at most $hold_limit"}] $hold_ok

# Write the report
set report [open $out w]
puts $report "cell report, [file tail $final_file] against [file tail $floorplan_file]"
puts $report "Cells are the standard-cell instances other than fillers and decaps (CORE SPACER),"
puts $report "tap and end cap cells, and macros, which are counted apart below."
puts $report ""
puts $report [format "%-9s %12s %12s %12s %12s" group final final_um2 floorplan floorplan_um2]
foreach group {cells LVT SLVT taps fillers macros} {
  puts $report [format "%-9s %12d %12.1f %12d %12.1f" $group \
    [dict get $final $group count] [dict get $final $group area] \
    [dict get $floorplan $group count] [dict get $floorplan $group area]]
}
puts $report ""
puts $report [format "%-26s %-60s %-20s %s" item value limit status]
foreach row $rows {
  puts $report [format "%-26s %-60s %-20s %s" {*}$row]
}
if {[llength $unknown]} {
  puts $report ""
  puts $report "masters of no known flavour: [join [lrange $unknown 0 19] {, }]"
}

# Write the hold census
proc table {report columns rows} {
  set width 24
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row 0]])}]
  }
  set layout "%-${width}s[string repeat { %16s} [expr {[llength $columns] - 1}]]"
  puts $report [format $layout {*}$columns]
  foreach row $rows {
    puts $report [format $layout {*}$row]
  }
}

proc entry_rows {entries columns} {
  set rows {}
  dict for {key entry} $entries {
    set row [list $key]
    foreach column $columns {
      lappend row [expr {[dict exists $entry $column] ? [dict get $entry $column] : 0}]
    }
    lappend rows $row
  }
  return [lsort -integer -decreasing -index 2 $rows]
}

puts $report ""
puts $report "hold buffer census, [join [lmap session $census {lindex $session 1}] {, }]"
puts $report "Hold buffers are the instances named hold<N>, as repair_timing -hold names them at the tree,"
puts $report "at global route and in the routed repair. A chain is a run of hold buffers in series, from one"
puts $report "that no hold buffer drives. Each session times the worst hold path through every chain, and the"
puts $report "chain is needed there when that path's slack less the chain's own delay on it is negative. This"
puts $report "leaves out the load that the chain takes off its driver. The slack includes the constraints' hold"
puts $report "uncertainty but no repair margin. A chain takes the endpoint kind and capture clock of the session"
puts $report "where that difference is least: scan is an SI pin, sram a macro pin and functional any other"
puts $report "register pin or an output port."
puts $report ""
if {[llength $census_problems]} {
  foreach problem $census_problems {
    puts $report $problem
  }
} else {
  set table_rows {}
  foreach session $census {
    lassign $session name tail worst
    lappend table_rows [list $name $worst $chains_timed($name) $chains_needed($name) $buffers_needed($name)]
  }
  table $report {session worst_hold_ps chains_timed chains_needed buffers_needed} $table_rows
  puts $report ""
  set table_rows {}
  dict for {master count} $hold_masters {
    lappend table_rows [list $master $count]
  }
  table $report {master buffers} [lsort -integer -decreasing -index 1 $table_rows]
  puts $report ""
  table $report {kind chains buffers buffers_needed buffers_unneeded} \
    [entry_rows $by_kind {chains buffers buffers_needed buffers_unneeded}]
  puts $report ""
  table $report {clock chains buffers buffers_needed buffers_unneeded} \
    [entry_rows $by_clock {chains buffers buffers_needed buffers_unneeded}]
  puts $report ""
  table $report {needed_by chains buffers} [entry_rows $by_need {chains buffers}]
  puts $report ""
  puts $report "Chains needed by none, by the least slack less delay over the sessions in ps:"
  set table_rows {}
  foreach bin [concat [lmap limits $margin_bins {lindex $limits 2}] [list "no hold path"]] {
    set entry [expr {[dict exists $by_margin $bin] ? [dict get $by_margin $bin] : {}}]
    lappend table_rows [list $bin [expr {[dict exists $entry chains] ? [dict get $entry chains] : 0}] \
      [expr {[dict exists $entry buffers] ? [dict get $entry buffers] : 0}]]
  }
  table $report {slack_less_delay_ps chains buffers} $table_rows
  puts $report ""
  puts $report "Hold buffers that drive other than a hold buffer, once for each kind of load they drive:"
  table $report {load buffers} [lmap kind $load_kinds {list $kind $direct_loads($kind)}]
}
close $report

# Print the verdict
set handle [open $out]
foreach line [split [string trimright [read $handle]] \n] {
  puts "cell_report: $line"
}
close $handle
if {[llength $failures]} {
  puts "cell_report: FAIL, [join $failures {, }]"
  exit 1
}
puts "cell_report: PASS"
