# Clock tree report
source flow/common.tcl

# Stop on an input that can't be read
proc give_up {reason} {
  puts "clock_report: FAIL, $reason"
  exit 1
}

# Take the database, parasitics, corner and report from the environment
# ODB defaults to the final database and SPEF to its extraction. An empty
# SPEF estimates the parasitics from placement, which the report states.
set odb $build_dir/final.odb
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set odb $::env(ODB)
}
set spef $build_dir/final.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast typical}} {
  give_up "CORNER must be slow, fast or typical"
}
set corner $::env(CORNER)
set out $build_dir/reports/clock_$corner.rpt
if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  set out $::env(OUT)
}
set clocks {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set related_limit_ps 80.0
set capture_limit_ps 25.0
set gate_slew_limit_ps 60.0
foreach file [concat [list $odb] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file isfile $file]} {
    give_up "missing $file"
  }
}

# Read the corner's views
# The SRAM macros have only a typical view, which every corner reads.
set libraries [concat $liberty_files $macro_liberty_files]
if {$corner eq "fast"} {
  set libraries [string map {_SS_ _FF_} $libraries]
} elseif {$corner eq "typical"} {
  set libraries [string map {_SS_ _TT_} $libraries]
}
source $platform_dir/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
if {[catch {read_db $odb} message]} {
  give_up "could not read $odb: $message"
}
read_sdc constraints/brx_func.sdc
set_parasitics
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    give_up "could not read $spef: $message"
  }
  set parasitics [file tail $spef]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Write each line to the report and the log
set report [open $out w]
set failures {}
proc note {line} {
  puts $::report $line
  puts "clock_report: $line"
}

# Close the report and give the verdict
proc finish {} {
  close $::report
  if {[llength $::failures]} {
    foreach failure $::failures {
      puts "clock_report: missed: $failure"
    }
    puts "clock_report: FAIL"
    exit 1
  }
  puts "clock_report: PASS ($::corner)"
  exit 0
}

note "clock report, $corner corner, [file tail $odb], $parasitics, times in ps"

# Read the slew at one pin of each cell, worst first
# A pin that no clock reaches, or whose net the parasitics file leaves out,
# has no valid slew and is listed with its problem instead.
proc pin_slews {cells pin_name} {
  global unannotated
  set rows {}
  foreach cell $cells {
    set pin [$cell find_pin $pin_name]
    if {$pin eq "NULL" || [llength [get_property $pin clocks]] == 0} {
      lappend rows [list [get_full_name $cell]/$pin_name -1 "no clock"]
      continue
    }
    set net [get_nets -of_objects $pin]
    set problem ""
    foreach driver [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
        [get_ports -quiet -of_objects $net -filter "direction == input"]] {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        set problem "not annotated"
      }
    }
    lappend rows [list [get_full_name $pin] [get_property $pin slew_max] $problem]
  }
  return [lsort -real -decreasing -index 1 $rows]
}

# Report the clock gates and tree buffers at TT
# The gate clock pins are held to the register clock pin limit. The buffer
# and inverter inputs are listed without a limit, since none is specified.
if {$corner eq "typical"} {
  # Find the drivers that the parasitics leave out
  # The annotation report escapes the brackets of instance names.
  set unannotated {}
  if {$spef ne ""} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    foreach line [split $text \n] {
      if {[regexp {^\s+(\S+)$} $line -> name]} {
        dict set unannotated [string map {\\ ""} $name] 1
      }
    }
  }

  # Collect the gates and the buffers and inverters on a clock
  puts "clock_report: reading the clock gate and tree buffer pins"
  set gates [pin_slews [get_cells -quiet -filter {ref_name =~ ICG*} *] CLK]
  set buffer_cells {}
  foreach cell [get_cells -quiet -filter {ref_name =~ BUF* || ref_name =~ INV*} *] {
    set pin [$cell find_pin A]
    if {$pin ne "NULL" && [llength [get_property $pin clocks]]} {
      lappend buffer_cells $cell
    }
  }
  set buffers [pin_slews $buffer_cells A]

  # List every gate pin
  note [format "%-46s %8s  %s" "clock gate pin" slew status]
  foreach row $gates {
    lassign $row name slew problem
    if {$problem ne ""} {
      note [format "%-46s %8s  %s" $name - $problem]
      lappend failures "$name: $problem"
    } elseif {$slew > $gate_slew_limit_ps} {
      note [format "%-46s %8.1f  FAIL" $name $slew]
      lappend failures "$name slew [format %.1f $slew] ps"
    } else {
      note [format "%-46s %8.1f  pass" $name $slew]
    }
  }

  # Summarize both groups
  note ""
  note [format "%-12s %6s %8s %8s  %-6s  %s" pins read worst limit status "worst pin"]
  foreach group {gates buffers} label {"clock gates" "tree buffers"} limit [list $gate_slew_limit_ps -] {
    set rows [set $group]
    if {[llength $rows] == 0} {
      note [format "%-12s %6d  none found" $label 0]
      lappend failures "no $label read"
      continue
    }
    set valid [lsearch -all -inline -index 2 -exact $rows ""]
    set bad [expr {[llength $rows] - [llength $valid]}]
    set status [expr {$limit eq "-" ? "listed" : "pass"}]
    if {$bad > 0 || ($limit ne "-" && [lindex $valid 0 1] > $limit)} {
      set status FAIL
    }
    if {$bad > 0 && $group eq "buffers"} {
      lappend failures "$bad tree buffer inputs without a valid slew"
    }
    if {[llength $valid] == 0} {
      note [format "%-12s %6d %8s %8s  %-6s  %s" $label [llength $rows] - $limit $status "no valid slew"]
      continue
    }
    lassign [lindex $valid 0] worst_name worst_slew
    note [format "%-12s %6d %8.1f %8s  %-6s  %s" $label [llength $rows] $worst_slew $limit $status $worst_name]
  }

  # List every buffer input in the report only
  puts $report ""
  puts $report [format "%-54s %8s  %s" "tree buffer input" slew status]
  foreach row $buffers {
    lassign $row name slew problem
    puts $report [format "%-54s %8s  %s" $name [expr {$problem eq "" ? [format %.1f $slew] : "-"}] $problem]
  }
  finish
}

# Sort the macros and capture registers out
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [string map {\\ ""} [$inst getName]]]
  }
}
set macro_names [lmap macro $macros {get_full_name $macro}]
set captures {}
foreach cell [get_cells *capture_*] {
  if {[regexp $capture_pattern [get_full_name $cell] -> lane]} {
    dict lappend captures $lane $cell
  }
}

# Measure the rising edge at each clock pin
# The latency is midway between the early and the late arrival, as sign-off
# takes it. A pin that no clock reaches has no latency.
proc latency {pin} {
  if {[llength [get_property $pin clocks]] == 0} {
    return ""
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

# Summarize a list of latencies
proc spread {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  return [list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

note [format "%-9s %9s %8s %8s %8s %8s  %s" clock registers min mean max skew status]

# Report each clock over its registers
# Macros are left out, since the SRAM clock pins hang on the register tree
# and are listed on their own below.
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    note [format "%-9s %9s  missing" $clock -]
    lappend failures "$clock is not defined"
    continue
  }
  set values {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
      lappend values [latency $pin]
    }
  }
  if {[llength $values] == 0} {
    note [format "%-9s %9d  no register reached" $clock 0]
    lappend failures "$clock reaches no register"
    continue
  }
  lassign [spread $values] low mean high skew
  set latencies($clock) $values
  set means($clock) $mean
  set status pass
  if {$high > $insertion_limit_ps} {
    set status FAIL
    lappend failures "$clock insertion [format %.1f $high] ps"
  }
  if {$skew > $skew_limit_ps} {
    set status FAIL
    lappend failures "$clock skew [format %.1f $skew] ps"
  }
  note [format "%-9s %9d %8.1f %8.1f %8.1f %8.1f  %s" $clock [llength $values] $low $mean $high $skew $status]
}

# Compare cfg_clk with core_clk
# The worst pair is the largest arrival difference between any cfg_clk
# register and any core_clk register.
note ""
if {[info exists means(core_clk)] && [info exists means(cfg_clk)]} {
  lassign [spread $latencies(core_clk)] core_low core_mean core_high
  lassign [spread $latencies(cfg_clk)] cfg_low cfg_mean cfg_high
  set difference [expr {$cfg_mean - $core_mean}]
  set worst [expr {max($cfg_high - $core_low, $core_high - $cfg_low)}]
  set status pass
  if {$worst > $related_limit_ps} {
    set status FAIL
    lappend failures "cfg_clk against core_clk [format %.1f $worst] ps"
  }
  note [format "cfg_clk against core_clk: means differ by %.1f, worst pair %.1f  %s" $difference $worst $status]
} else {
  note "cfg_clk against core_clk: not measured"
  lappend failures "cfg_clk against core_clk not measured"
}

# Report each lane's capture registers
note ""
note [format "%-5s %8s %8s %8s %8s  %s" lane captures min max spread status]
foreach lane {0 1 2 3} {
  set values {}
  foreach cell [expr {[dict exists $captures $lane] ? [dict get $captures $lane] : {}}] {
    set value [latency [$cell find_pin CLK]]
    if {$value eq ""} {
      lappend failures "lane $lane capture register [get_full_name $cell] has no clock"
    } else {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    note [format "%-5s %8d  no capture register found" $lane 0]
    lappend failures "lane $lane has no capture register"
    continue
  }
  lassign [spread $values] low mean high width
  set status pass
  if {$width > $capture_limit_ps} {
    set status FAIL
    lappend failures "lane $lane capture spread [format %.1f $width] ps"
  }
  note [format "%-5s %8d %8.1f %8.1f %8.1f  %s" $lane [llength $values] $low $high $width $status]
}

# List the SRAM clock pins against the core_clk mean
note ""
note [format "%-34s %8s %8s" "SRAM clock pin" latency offset]
foreach macro $macros {
  set value [latency [$macro find_pin clk]]
  if {$value eq "" || ![info exists means(core_clk)]} {
    note [format "%-34s %8s" [get_full_name $macro] -]
  } else {
    note [format "%-34s %8.1f %8.1f" [get_full_name $macro] $value [expr {$value - $means(core_clk)}]]
  }
}
finish
