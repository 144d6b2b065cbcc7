# Hold buffer census
source flow/common.tcl

# Stop on an input that can't be read
proc give_up {reason} {
  puts "hold_census: FAIL, $reason"
  exit 1
}

# Take the database, parasitics, corner, mode and census file from the environment
# ODB defaults to the final database and SPEF to its extraction. An empty
# SPEF estimates the parasitics from placement, which the census states.
set odb $build_dir/final.odb
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set odb $::env(ODB)
}
set spef $build_dir/final.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
  give_up "CORNER must be slow or fast"
}
set corner $::env(CORNER)
if {![info exists ::env(MODE)] || $::env(MODE) ni {func shift}} {
  give_up "MODE must be func or shift"
}
set mode $::env(MODE)
set out $build_dir/reports/hold_census_${corner}_$mode.tsv
if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  set out $::env(OUT)
}
set sdc constraints/brx_$mode.sdc
set hold_pattern {^hold[0-9]+$}
foreach file [concat [list $odb $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file isfile $file]} {
    give_up "missing $file"
  }
}

# Read the corner's views
# One corner per session: with both corners loaded, the fast corner has
# been timed with slow delays before.
set libraries [concat $liberty_files $macro_liberty_files]
if {$corner eq "fast"} {
  set libraries [string map {_SS_ _FF_} $libraries]
}
source $platform_dir/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
if {[catch {read_db $odb} message]} {
  give_up "could not read $odb: $message"
}
set block [ord::get_db_block]
set_parasitics
if {$spef ne ""} {
  puts "hold_census: reading $spef"
  if {[catch {read_spef $spef} message]} {
    give_up "could not read $spef: $message"
  }
  set parasitics [file tail $spef]
} else {
  set parasitics "placement estimate"
}

# Read the mode's constraints
# The port budgets count from each clock's mean register arrival, as in
# the finishing stage, so the tree is marked as built before the SDC is read.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -placement
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "hold_census: %s corner, %s mode, %s, %s, worst hold slack %.3f ps" \
  $corner $mode [file tail $odb] $parasitics $worst_hold]

# Find the hold buffers
# Every hold repair of the flow (repair_timing -hold at the tree, at global
# route and on the routed design) names its buffers hold<N>.
set buffers [dict create]
set is_buffer [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $hold_pattern $name]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $is_buffer $master]} {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set is_buffer $master [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1 || ![dict get $is_buffer $master]} {
    give_up "$name is a $master, not a buffer"
  }
  dict set buffers $name [list [lindex $inputs 0] [lindex $outputs 0]]
}
puts "hold_census: [dict size $buffers] hold buffers"

# Link each buffer to the hold buffer that drives it
set parent [dict create]
set children [dict create]
dict for {name terms} $buffers {
  set net [[lindex $terms 0] getNet]
  if {$net eq "NULL"} {
    give_up "the input of $name is not connected"
  }
  foreach iterm [$net getITerms] {
    set driver [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] && [dict exists $buffers $driver]} {
      dict set parent $name $driver
      dict lappend children $driver $name
    }
  }
}

# Group the buffers into chains, each from a buffer that no hold buffer drives
set chains [dict create]
set placed 0
foreach root [lsort -dictionary [dict keys $buffers]] {
  if {[dict exists $parent $root]} {
    continue
  }
  set members [list $root]
  for {set index 0} {$index < [llength $members]} {incr index} {
    set member [lindex $members $index]
    if {[dict exists $children $member]} {
      lappend members {*}[lsort -dictionary [dict get $children $member]]
    }
  }
  dict set chains $root $members
  incr placed [llength $members]
}
if {$placed != [dict size $buffers]} {
  give_up "[expr {[dict size $buffers] - $placed}] hold buffers drive each other in a loop"
}
puts "hold_census: [dict size $chains] chains"

# Refuse nets that the parasitics leave out
# The annotation report lists the drivers of such nets, with the brackets
# of instance names escaped.
if {$spef ne ""} {
  set unannotated {}
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      dict set unannotated [string map {\\ ""} $name] 1
    }
  }
  set missing {}
  dict for {name terms} $buffers {
    foreach iterm $terms {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set pin [string map {\\ ""} [[$other getInst] getName]]/[[$other getMTerm] getName]
          if {[dict exists $unannotated $pin]} {
            lappend missing $pin
          }
        }
      }
    }
  }
  set missing [lsort -unique $missing]
  if {[llength $missing]} {
    give_up "$spef leaves out [llength $missing] nets at hold buffers, [join [lrange $missing 0 4] {, }]"
  }
}

# Class an endpoint pin
proc endpoint_kind {pin} {
  global macro_masters
  if {[$pin is_top_level_port]} {
    return functional
  }
  if {[get_property [$pin instance] ref_name] in $macro_masters} {
    return sram
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return scan
  }
  return functional
}

# Time the worst hold path through each chain
# The path's points are read before any other timing query, since the
# path does not outlive the next search.
set rows {}
set timed 0
set needed 0
set count 0
set start [clock seconds]
dict for {root members} $chains {
  set input [[lindex [dict get $buffers $root] 0] getMTerm]
  set through [get_pins $root/[$input getName]]
  if {[catch {find_timing_paths -through $through -path_delay min -group_path_count 1 -endpoint_path_count 1} ends]} {
    give_up "the hold paths through $root could not be found: $ends"
  }
  set worst ""
  foreach path_end $ends {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  set row [list $root [join $members ,]]
  if {$worst eq ""} {
    lappend row 0 - - - none none -
  } else {
    set slack [get_property $worst slack]
    set endpoint [get_property $worst endpoint]
    set clock [get_property $worst endpoint_clock]
    set clock_name [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
    set enter ""
    set leave ""
    set on_path 0
    foreach point [get_property $worst points] {
      set pin [$point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_full_name [$pin instance]]
      if {$cell ni $members} {
        continue
      }
      if {$cell eq $root && [get_property $pin direction] eq "input"} {
        set enter [get_property $point arrival]
      } elseif {[get_property $pin direction] eq "output"} {
        set leave [get_property $point arrival]
        incr on_path
      }
    }
    if {$enter eq "" || $leave eq ""} {
      give_up "the worst hold path through $root does not pass its buffers"
    }
    set delay [expr {$leave - $enter}]
    set margin [expr {$slack - $delay}]
    lappend row $on_path [format %.3f $slack] [format %.3f $delay] [format %.3f $margin] \
      [endpoint_kind $endpoint] $clock_name [get_full_name $endpoint]
    incr timed
    if {$margin < 0} {
      incr needed
    }
  }
  lappend rows $row
  incr count
  if {$count % 500 == 0} {
    puts "hold_census: $count of [dict size $chains] chains, [expr {[clock seconds] - $start}] s"
  }
}

# Write the census
# The file is written beside its name and moved in place at the end, so
# that a stopped session leaves no census behind.
file mkdir [file dirname $out]
set partial $out.partial
set census [open $partial w]
puts $census [join [list "# hold_census" $corner $mode $odb $parasitics [format %.3f $worst_hold]] \t]
puts $census [join {chain buffers on_path slack_ps delay_ps margin_ps kind clock endpoint} \t]
foreach row $rows {
  puts $census [join $row \t]
}
puts $census [join [list "# end" "[llength $rows] chains" "[dict size $buffers] buffers"] \t]
close $census
file rename -force $partial $out
puts "hold_census: $timed of [dict size $chains] chains on a hold path, $needed needed at $corner $mode,\
  [expr {[clock seconds] - $start}] s"
puts "hold_census: wrote $out"
