# Power breakdown report
source flow/common.tcl

# Stop on an input that can't be read or doesn't match the database
proc give_up {reason} {
  puts "power_report: FAIL, $reason"
  exit 1
}

proc progress {text} {
  puts "power_report: $text"
  flush stdout
}

# Take the inputs and the report from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set odb [setting ODB $build_dir/final.odb]
set spef [setting SPEF $build_dir/final.spef]
set table_file [setting POWER_TABLE build/signoff/$design/power/instances.tsv]
set floorplan_file [setting FLOORPLAN_REPORT $build_dir/reports/2_floorplan.rpt]
set limits_file [setting LIMITS signoff/brx.limits.toml]
set out [setting OUT $build_dir/reports/power_report.rpt]
set top_count 15
set sum_tolerance 1e-4
foreach file [list $odb $spef $table_file $floorplan_file $limits_file] {
  if {![file isfile $file]} {
    give_up "missing $file"
  }
}

proc read_text {file} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  return $text
}

# Read the band edges from the floorplan report
# Standard cells between the packer band and the hand-off band stand in the
# macro columns and their channels. The macros band overlaps the hand-off
# band, so those cells end at the hand-off band's west edge instead.
progress "reading $floorplan_file"
set edges {}
set core_size {}
foreach line [split [read_text $floorplan_file] \n] {
  if {[regexp {^(\w+) band\s+([0-9.]+) to ([0-9.]+) um$} $line -> name west east]} {
    dict set edges $name [list $west $east]
  } elseif {[regexp {^core\s+([0-9.]+) x ([0-9.]+) um$} $line -> width height]} {
    set core_size [list $width $height]
  }
}
foreach name {capture ports packer macros handoff} {
  if {![dict exists $edges $name]} {
    give_up "$floorplan_file has no $name band"
  }
}
if {$core_size eq ""} {
  give_up "$floorplan_file has no core line"
}
set band_names {capture ports packer channels handoff}
set band_east [list [lindex [dict get $edges capture] 1] [lindex [dict get $edges ports] 1] \
  [lindex [dict get $edges packer] 1] [lindex [dict get $edges handoff] 0] [lindex [dict get $edges handoff] 1]]
foreach west [lrange $band_east 0 end-1] east [lrange $band_east 1 end] {
  if {$east <= $west} {
    give_up "the band edges of $floorplan_file are out of order: $band_east"
  }
}
array set band_label {
  capture  capture
  ports    ports
  packer   packer
  channels "macro channels"
  handoff  hand-off
  macros   "SRAM macros"
}

# Read the stated SRAM power from the limits
# The sign-off adds power.macro_mw to each instance of a macro, on top of
# what its Liberty gives, so its power_mw is larger than the table's sum.
progress "reading $limits_file"
set stated_mw {}
set section ""
set number 0
foreach line [split [read_text $limits_file] \n] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {[regexp {^\[([^\[\]]+)\]$} $line -> section]} {
    continue
  }
  set master ""
  if {$section eq "power" && [string match macro_mw* $line]} {
    if {![regexp {^macro_mw\.\"?([A-Za-z0-9_]+)\"?\s*=\s*(\S+)$} $line -> master value]} {
      give_up "line $number of $limits_file does not parse: $line"
    }
  } elseif {$section eq "power.macro_mw" && $line ne ""} {
    if {![regexp {^\"?([A-Za-z0-9_]+)\"?\s*=\s*(\S+)$} $line -> master value]} {
      give_up "line $number of $limits_file does not parse: $line"
    }
  }
  if {$master ne ""} {
    if {![string is double -strict $value]} {
      give_up "line $number of $limits_file gives no number: $line"
    }
    dict set stated_mw $master $value
  }
}

# Read the sign-off's instance table
# Each row must carry four numbers and a total that is the sum of the other
# three, so a cut or garbled line stops the report.
progress "reading $table_file"
set lines [split [read_text $table_file] \n]
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}
set header [join {instance cell internal_w switching_w leakage_w total_w} \t]
if {[llength $lines] == 0} {
  give_up "$table_file is empty"
}
if {[lindex $lines 0] ne $header} {
  give_up "line 1 of $table_file is not the header '$header'"
}
if {[llength $lines] == 1} {
  give_up "$table_file has no rows"
}
set table_total 0.0
set table_parts {0.0 0.0 0.0}
set number_pattern {[-+]?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?}
set line_pattern "^(\[^\t\]+)\t(\[^\t\]+)\t($number_pattern)\t($number_pattern)\t($number_pattern)\t($number_pattern)\$"
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  if {![regexp $line_pattern $line -> name cell internal switching leakage total]
      || abs($internal) + abs($switching) + abs($leakage) + abs($total) > 1e30} {
    give_up "line $number of $table_file does not parse: '[string range $line 0 99]'"
  }
  if {abs($total - $internal - $switching - $leakage) > max($sum_tolerance * abs($total), 1e-15)} {
    give_up "line $number of $table_file does not parse: its total_w is not the sum of its parts"
  }
  if {[info exists row($name)]} {
    give_up "line $number of $table_file names $name a second time"
  }
  set row($name) [list $cell $internal $switching $leakage $total]
  set table_total [expr {$table_total + $total}]
  lassign $table_parts total_internal total_switching total_leakage
  set table_parts [list [expr {$total_internal + $internal}] [expr {$total_switching + $switching}] \
    [expr {$total_leakage + $leakage}]]
}
set row_count [expr {$number - 1}]
unset lines
progress "read $row_count rows, [format %.3f [expr {$table_total * 1e3}]] mW"

# Read the typical views and the database
progress "reading the TT views and $odb"
source $platform_dir/liberty_suppressions.tcl
foreach library [string map {_SS_ _TT_} [concat $liberty_files $macro_liberty_files]] {
  if {![file isfile $library]} {
    give_up "missing $library"
  }
  read_liberty $library
}
if {[catch {read_db $odb} message]} {
  give_up "could not read $odb: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [$core xMin]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {abs($core_width - [lindex $core_size 0]) > 0.001 || abs($core_height - [lindex $core_size 1]) > 0.001} {
  give_up "$floorplan_file gives a core of [join $core_size { x }] um, the database [format {%.3f x %.3f} $core_width $core_height] um"
}

# Match the database's instances with the table's rows
set instances [$block getInsts]
set missing {}
set matched 0
foreach inst $instances {
  set name [string map {\\ ""} [$inst getName]]
  if {![info exists row($name)]} {
    lappend missing $name
    continue
  }
  set master [[$inst getMaster] getName]
  if {[lindex $row($name) 0] ne $master} {
    give_up "the table gives $name as [lindex $row($name) 0], the database as $master"
  }
  set seen($name) 1
  incr matched
}
if {[llength $missing]} {
  give_up "the table has no row for [llength $missing] of the database's instances, first [lindex $missing 0]"
}
if {$matched != $row_count} {
  foreach name [array names row] {
    if {![info exists seen($name)]} {
      give_up "the database has no instance for [expr {$row_count - $matched}] of the table's rows, one is $name"
    }
  }
}
array unset seen
progress "matched all $matched instances"

# Read the constraints and the parasitics
if {[catch {read_sdc constraints/brx_func.sdc} message]} {
  give_up "could not read constraints/brx_func.sdc: $message"
}
progress "reading $spef"
if {[catch {read_spef $spef} message]} {
  give_up "could not read $spef: $message"
}
set scene [sta::cmd_scene]

# Find the drivers that the parasitics leave out
# The annotation report escapes the brackets of instance names.
set unannotated {}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated [string map {\\ ""} $name] 1
  }
}

# Collect the registers and their clock pins
set macro_names {}
foreach inst $instances {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [string map {\\ ""} [$inst getName]] 1
  }
}
foreach cell [all_registers -edge_triggered -cells] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {![dict exists $macro_names $name]} {
    set flop($name) 1
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clock_pin([string map {\\ ""} [get_full_name $pin]]) 1
}

# Walk the clock trees from the clock ports
# Every cell that a clock passes on the way to a register clock pin is a
# tree cell, and one whose output drives no clock net is a dummy load.
progress "walking the clock trees"
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      give_up "clock [get_name $clock] has no port net at $port"
    }
    lappend queue [list [get_nets [[$bterm getNet] getName]] $port ""]
  }
}
set clock_nets 0
set port_nets 0
set data_loads 0
set unannotated_nets {}
set driven_nets {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net driver driver_cell
  set net_name [get_full_name $net]
  if {[info exists walked($net_name)]} {
    continue
  }
  set walked($net_name) 1
  incr clock_nets
  if {[dict exists $unannotated $driver]} {
    lappend unannotated_nets $net_name
  }
  set register_cap 0.0
  set load_cap 0.0
  set tree_loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set pin_name [string map {\\ ""} [get_full_name $pin]]
    set port [$pin liberty_port]
    set cap [expr {$port eq "NULL" ? 0.0 : [get_property $port capacitance]}]
    set load_cap [expr {$load_cap + $cap}]
    if {[info exists clock_pin($pin_name)]} {
      set register_cap [expr {$register_cap + $cap}]
      continue
    }
    set inst [$pin instance]
    set inst_name [string map {\\ ""} [get_full_name $inst]]
    if {[info exists flop($inst_name)] || [dict exists $macro_names $inst_name]} {
      incr data_loads
      continue
    }
    lappend tree_loads [list $inst_name $cap]
    if {![info exists tree($inst_name)]} {
      set cell [$inst liberty_cell]
      if {$cell eq "NULL"} {
        give_up "clock tree cell $inst_name has no Liberty view"
      }
      set kind gates
      if {[$cell is_buffer]} {
        set kind buffers
      } elseif {[$cell is_inverter]} {
        set kind inverters
      } elseif {![string match ICG* [get_name $cell]]} {
        set kind other
      }
      set tree($inst_name) [list $kind 0.0 0.0 0.0 0.0]
    }
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set output_net [$output net]
      if {$output_net ne "NULL" && [llength [get_property $output clocks]]
          && [llength [get_pins -quiet -of_objects $output_net -filter "direction == input"]]} {
        lappend queue [list $output_net [string map {\\ ""} [get_full_name $output]] $inst_name]
      }
    }
  }
  if {$driver_cell eq ""} {
    incr port_nets
    continue
  }
  lappend driven_nets [list $driver_cell [$net wire_capacitance $scene max] [$net pin_capacitance $scene max] \
    $load_cap $register_cap $tree_loads]
}
if {[llength $unannotated_nets]} {
  give_up "$spef leaves [llength $unannotated_nets] clock nets unannotated, first [lindex $unannotated_nets 0]"
}
if {[array size tree] == 0} {
  give_up "no clock tree cell found"
}

# Add up the capacitance on each tree cell's output
# The pin capacitance is split by the Liberty capacitance of the register
# and SRAM clock pins, the dummy loads' inputs and the other tree cells'
# inputs, against that of every load pin.
foreach entry $driven_nets {
  set driving([lindex $entry 0]) 1
}
foreach entry $driven_nets {
  lassign $entry driver_cell wire pins load_cap register_cap tree_loads
  set dummy_cap 0.0
  foreach load $tree_loads {
    lassign $load name cap
    if {![info exists driving($name)]} {
      set dummy_cap [expr {$dummy_cap + $cap}]
    }
  }
  set register_pins [expr {$load_cap > 0 ? $pins * $register_cap / $load_cap : 0.0}]
  set dummy_pins [expr {$load_cap > 0 ? $pins * $dummy_cap / $load_cap : 0.0}]
  lassign $tree($driver_cell) kind total_wire total_pins total_register total_dummy
  set tree($driver_cell) [list $kind [expr {$total_wire + $wire}] [expr {$total_pins + $pins}] \
    [expr {$total_register + $register_pins}] [expr {$total_dummy + $dummy_pins}]]
}
foreach name [array names tree] {
  if {![info exists driving($name)]} {
    lset tree($name) 0 dummy
  }
}
progress "found $clock_nets clock nets, $port_nets of them driven by ports, and [array size tree] tree cells"

# Find out whether the flops' Liberty has internal power on the clock pin
set flop_clock_pin {}
foreach name [array names clock_pin] {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  if {[info exists flop($inst_name)]} {
    dict set flop_clock_pin [lindex $row($inst_name) 0] $pin_name
  }
}
set clock_pin_power {}
foreach library [string map {_SS_ _TT_} $liberty_files] {
  if {![string match *SEQ* $library]} {
    continue
  }
  set cell ""
  set pin ""
  foreach line [split [read_text $library] \n] {
    if {[regexp {^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)} $line -> pin]} {
    } elseif {[string match *internal_power* $line] && [dict exists $flop_clock_pin $cell]
        && [dict get $flop_clock_pin $cell] eq $pin} {
      dict set clock_pin_power $cell 1
    }
  }
}
set flop_masters [dict size $flop_clock_pin]
set with_clock_power [dict size $clock_pin_power]

# Sort every instance into its group and band
progress "sorting $matched instances"
set group_order {
  tree_buffers tree_inverters tree_gates tree_other tree_dummy clock_wires clock_register_pins clock_dummy_pins
  clock_tree_pins flops hold repair port_buffers fanout buffers logic macros ties taps fillers
}
array set group_label {
  tree_buffers        "tree buffers"
  tree_inverters      "tree inverters"
  tree_gates          "clock gates"
  tree_other          "other tree cells"
  tree_dummy          "dummy loads"
  clock_wires         "clock wires"
  clock_register_pins "register and SRAM clock pins"
  clock_dummy_pins    "dummy load input pins"
  clock_tree_pins     "tree cell input pins"
  flops               "flip-flops"
  hold                "hold buffers"
  repair              "repair buffers"
  port_buffers        "port buffers"
  fanout              "high-fanout net buffers"
  buffers             "other buffers"
  logic               "logic"
  macros              "SRAM macros, Liberty"
  ties                "ties"
  taps                "taps and end caps"
  fillers             "fillers"
}
foreach group $group_order {
  set groups($group) {0 0.0 0.0 0.0}
}
foreach band [concat $band_names macros] {
  set bands($band) {0 0.0 0.0 0.0}
}
proc add {array_name key count internal switching leakage} {
  upvar $array_name sums
  lassign $sums($key) total_count total_internal total_switching total_leakage
  set sums($key) [list [expr {$total_count + $count}] [expr {$total_internal + $internal}] \
    [expr {$total_switching + $switching}] [expr {$total_leakage + $leakage}]]
}
set flavour_order {LVT SLVT macros other}
foreach flavour $flavour_order {
  set flavours($flavour) {0 0.0}
}
proc buffer_master {cell} {
  global buffer_masters
  if {![info exists buffer_masters($cell)]} {
    set library_cell [lindex [get_lib_cells -quiet */$cell] 0]
    set buffer_masters($cell) [expr {$library_cell ne "" && [$library_cell is_buffer]}]
  }
  return $buffer_masters($cell)
}
set ranked {}
set outside {}
foreach inst $instances {
  set name [string map {\\ ""} [$inst getName]]
  lassign $row($name) cell internal switching leakage total
  set master [$inst getMaster]
  set type [$master getType]
  set physical 0

  # Choose the group
  if {[$master isBlock]} {
    set group macros
  } elseif {$type eq "CORE_SPACER"} {
    set group fillers
    set physical 1
  } elseif {$type eq "CORE_WELLTAP" || [$master isEndCap]} {
    set group taps
    set physical 1
  } elseif {[string match CORE_TIE* $type]} {
    set group ties
  } elseif {[info exists tree($name)]} {
    set group tree
  } elseif {[info exists flop($name)]} {
    set group flops
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set group hold
  } elseif {[regexp {^(wire|load_slew|rebuffer|split|max_cap|max_length|clone)[0-9]+$} $name]} {
    set group repair
  } elseif {[regexp {^(input|output)[0-9]+$|^scan_(in|out)[0-9]+_buffer$} $name]} {
    set group port_buffers
  } elseif {[regexp {^fanout_tree_cell[0-9]+$} $name]} {
    set group fanout
  } elseif {[buffer_master $cell]} {
    set group buffers
  } else {
    set group logic
  }

  # Split a tree cell's switching over its nets
  if {$group eq "tree"} {
    lassign $tree($name) kind wire pins register dummy
    set group tree_$kind
    if {$wire + $pins > 0} {
      set capacitance [expr {$wire + $pins}]
      add groups $group 1 $internal 0.0 $leakage
      add groups clock_wires 0 0.0 [expr {$switching * $wire / $capacitance}] 0.0
      add groups clock_register_pins 0 0.0 [expr {$switching * $register / $capacitance}] 0.0
      add groups clock_dummy_pins 0 0.0 [expr {$switching * $dummy / $capacitance}] 0.0
      add groups clock_tree_pins 0 0.0 [expr {$switching * ($pins - $register - $dummy) / $capacitance}] 0.0
    } else {
      add groups $group 1 $internal $switching $leakage
    }
  } else {
    add groups $group 1 $internal $switching $leakage
  }

  # Choose the band by the centre
  if {$group eq "macros"} {
    set band macros
  } else {
    set box [$inst getBBox]
    set centre [expr {(([$box xMin] + [$box xMax]) / 2.0 - $core_west) / $dbu}]
    set band ""
    foreach candidate $band_names east $band_east {
      if {$centre < $east} {
        set band $candidate
        break
      }
    }
    if {$band eq "" && $centre < [lindex $band_east end] + 0.005} {
      set band handoff
    }
    if {$band eq ""} {
      lappend outside $name
      continue
    }
  }
  lassign $bands($band) count total_internal total_switching total_leakage
  set bands($band) [list [expr {$count + !$physical}] [expr {$total_internal + $internal}] \
    [expr {$total_switching + $switching}] [expr {$total_leakage + $leakage}]]

  # Book the leakage by flavour
  if {$group eq "macros"} {
    set flavour macros
  } elseif {[string match *_ASAP7_75t_L $cell]} {
    set flavour LVT
  } elseif {[string match *_ASAP7_75t_SL $cell]} {
    set flavour SLVT
  } else {
    set flavour other
    dict lappend other_masters $cell 1
  }
  lassign $flavours($flavour) count total_leakage
  set flavours($flavour) [list [expr {$count + !$physical}] [expr {$total_leakage + $leakage}]]

  # Keep the totals of each master and the ranking
  if {[info exists masters($cell)]} {
    lassign $masters($cell) count total_internal total_switching total_leakage
    set masters($cell) [list [expr {$count + 1}] [expr {$total_internal + $internal}] \
      [expr {$total_switching + $switching}] [expr {$total_leakage + $leakage}]]
  } else {
    set masters($cell) [list 1 $internal $switching $leakage]
  }
  if {$total > 0} {
    lappend ranked [list $total $name $cell $group $band]
  }
}
if {[llength $outside]} {
  give_up "[llength $outside] instances lie east of the hand-off band, first [lindex $outside 0]"
}

# Add the stated SRAM power
set stated_total 0.0
set stated_count 0
foreach inst $instances {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [dict exists $stated_mw $master]} {
    set stated_total [expr {$stated_total + [dict get $stated_mw $master] * 1e-3}]
    incr stated_count
  }
}
set signoff_total [expr {$table_total + $stated_total}]

# Write each line to the report and the log
progress "writing $out"
set report [open $out w]
proc note {line} {
  puts $::report $line
  puts "power_report: $line"
}
proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}
proc share {watts} {
  return [format %.2f [expr {100.0 * $watts / $::signoff_total}]]
}
set row_format "%-34s %7s %10s %10s %10s %10s %7s"

# Write one row of power and return its total
# A part given as "-" has no value in that row.
proc power_row {label count internal switching leakage} {
  set total 0.0
  set columns {}
  foreach value [list $internal $switching $leakage] {
    if {$value eq "-"} {
      lappend columns -
    } else {
      lappend columns [mw $value]
      set total [expr {$total + $value}]
    }
  }
  note [format $::row_format $label $count {*}$columns [mw $total] [share $total]]
  return $total
}

proc total_row {label count total} {
  note [format $::row_format $label $count "" "" "" [mw $total] [share $total]]
}

# Write the header
lassign $table_parts table_internal table_switching table_leakage
note "power report, [file tail $odb], TT views, [file tail $spef], power in mW"
note "database: $odb"
note "parasitics: $spef"
note "table: $table_file, $row_count rows"
note "bands: $floorplan_file"
note "stated SRAM power: power.macro_mw of $limits_file"
note "The table is the sign-off's power of each instance on its workload at TT, with net"
note "switching booked on the driving instance. The sign-off's power_mw adds the stated"
note "power of each SRAM instance to the table's sum. Every percentage is of that total."
note ""
note [format "%-20s %10s mW (internal %s, switching %s, leakage %s)" "table total" [mw $table_total] \
  [mw $table_internal] [mw $table_switching] [mw $table_leakage]]
note [format "%-20s %10s mW (%d SRAM instances)" "stated SRAM power" [mw $stated_total] $stated_count]
note [format "%-20s %10s mW" "sign-off total" [mw $signoff_total]]

# Write the groups
note ""
note "== by group"
note [format $row_format group cells internal switching leakage total %]
set groups_total 0.0
foreach {section members} {
  "clock network" {tree_buffers tree_inverters tree_gates tree_other tree_dummy clock_wires clock_register_pins clock_dummy_pins clock_tree_pins}
  registers {flops}
  combinational {hold repair port_buffers fanout buffers logic}
  "SRAM macros" {macros}
  physical {ties taps fillers}
} {
  note $section
  set section_total 0.0
  foreach group $members {
    lassign $groups($group) count internal switching leakage
    if {[string match tree_* $group] && $count == 0} {
      continue
    }
    if {[string match clock_* $group]} {
      set total [power_row "  $group_label($group)" - - $switching -]
    } elseif {[string match tree_* $group] && $group ne "tree_dummy"} {
      set total [power_row "  $group_label($group)" $count $internal - $leakage]
    } else {
      set total [power_row "  $group_label($group)" $count $internal $switching $leakage]
    }
    set section_total [expr {$section_total + $total}]
  }
  if {$section eq "SRAM macros"} {
    total_row "  SRAM macros, stated" $stated_count $stated_total
  }
  if {[llength $members] > 1} {
    total_row "  $section" "" $section_total
  }
  set groups_total [expr {$groups_total + $section_total}]
}
total_row "table total" $matched $groups_total
total_row "sign-off total" "" [expr {$groups_total + $stated_total}]
note ""
note "The clock nets are the $clock_nets nets from the clock ports to the register and SRAM"
note "clock pins. The $port_nets driven by a port have no driving instance, so their switching"
note "is in neither total. Each tree cell's switching is split in proportion to the wire and"
note "pin capacitance of its output net in [file tail $spef], and the pin share again by the"
note "Liberty capacitance of the register and SRAM clock pins against every load pin."
note "Other buffers are the buffers outside the clock trees, repair, ports and high-fanout nets."
if {$data_loads} {
  note "Clock nets also reach $data_loads data pins of registers or macros, which count as tree cell input pins."
}
if {$with_clock_power == $flop_masters} {
  note "Flip-flop internal power includes the clock toggling inside the flops, since the Liberty"
  note "gives internal power on the clock pin of every one of the $flop_masters flip-flop masters in use."
} else {
  note "Flip-flop internal power includes the clock toggling inside the flops for $with_clock_power of the"
  note "$flop_masters flip-flop masters in use. The others have no clock pin internal power in their Liberty."
}

# Write the leakage by flavour
note ""
note "== leakage by flavour"
note [format "%-34s %7s %10s %10s %7s" flavour cells leakage "% leak" %]
set flavour_total 0.0
array set flavour_label {
  LVT    "LVT (_L)"
  SLVT   "SLVT (_SL)"
  macros "SRAM macros"
  other  "other masters"
}
foreach flavour $flavour_order {
  lassign $flavours($flavour) count leakage
  if {$flavour eq "other" && $count == 0 && $leakage == 0} {
    continue
  }
  set flavour_total [expr {$flavour_total + $leakage}]
  note [format "%-34s %7d %10s %10.2f %7s" $flavour_label($flavour) $count [mw $leakage] \
    [expr {$table_leakage > 0 ? 100.0 * $leakage / $table_leakage : 0.0}] [share $leakage]]
}
if {[info exists other_masters]} {
  note "other masters: [join [lsort [dict keys $other_masters]] {, }]"
}
note "Cells count logic cells only. Fillers, taps and end caps are in their flavour's leakage."

# Write the bands
note ""
note "== by floorplan band"
note [format $row_format band cells internal switching leakage total %]
set bands_total 0.0
set west 0.0
foreach band [concat $band_names macros] {
  lassign $bands($band) count internal switching leakage
  if {$band eq "macros"} {
    set label $band_label($band)
  } else {
    set east [lindex $band_east [lsearch $band_names $band]]
    set label [format "%s, %.2f to %.2f" $band_label($band) $west $east]
    set west $east
  }
  set bands_total [expr {$bands_total + [power_row $label $count $internal $switching $leakage]}]
}
total_row "SRAM macros, stated" $stated_count $stated_total
total_row "sign-off total" "" [expr {$bands_total + $stated_total}]
note ""
note "A standard cell belongs to the first band from the west whose east edge lies beyond its"
note "centre. The macro channels run from the packer band to the hand-off band and hold the"
note "standard cells beside and between the macro columns there. Cells count logic cells only."

# Write the instances of highest power
note ""
note "== $top_count instances of highest power"
note [format "%-4s %-40s %-22s %-22s %-14s %9s %6s" rank instance master group band total %]
set rank 0
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$top_count - 1}]] {
  lassign $entry total name cell group band
  incr rank
  note [format "%-4d %-40s %-22s %-22s %-14s %9s %6s" $rank $name $cell $group_label($group) \
    $band_label($band) [mw $total] [share $total]]
}

# Write the masters of highest power
note ""
note "== $top_count masters of highest total power"
note [format $row_format master cells internal switching leakage total %]
set master_list {}
foreach cell [array names masters] {
  lassign $masters($cell) count internal switching leakage
  lappend master_list [list [expr {$internal + $switching + $leakage}] $cell]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $master_list] 0 [expr {$top_count - 1}]] {
  set cell [lindex $entry 1]
  power_row $cell {*}$masters($cell)
}
note "The SRAM masters' rows hold their Liberty power only."
close $report

# Check that the groups, bands and flavours add up to the table
set failures {}
foreach {label sum} [list groups $groups_total bands $bands_total "leakage flavours" $flavour_total] {
  set reference [expr {$label eq "leakage flavours" ? $table_leakage : $table_total}]
  if {abs($sum - $reference) > $sum_tolerance * abs($reference)} {
    lappend failures "the $label add up to [mw $sum] mW, the table to [mw $reference] mW"
  }
}
if {[llength $failures]} {
  give_up [join $failures "; "]
}
puts "power_report: PASS, [mw $table_total] mW in the table, [mw $signoff_total] mW with the stated SRAM power"
