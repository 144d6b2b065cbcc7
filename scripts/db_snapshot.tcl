# Database snapshot
# Writes one line per instance, net and net's route guides, so that two
# builds can be compared with diff. The lines are sorted by name, while each
# net's pins and guides keep the database's order, since the router reads
# them in that order.

set db_file $::env(ODB)
set out_file $::env(SNAPSHOT)
puts "db_snapshot: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set lines {}

# List instances
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines [format "inst %s %s %d %d %s %s id %d" [$inst getName] [[$inst getMaster] getName] \
    $x $y [$inst getOrient] [$inst getPlacementStatus] [$inst getId]]
}

# List nets with their pins and guides
set guide_count 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  set name [$net getName]
  lappend lines [format "net %s %s id %d %s" $name [$net getSigType] [$net getId] $pins]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [format "%s %d %d %d %d" [[$guide getLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr guide_count
  }
  if {[llength $guides]} {
    lappend lines [format "guide %s %s" $name $guides]
  }
}

# Write in name order
set handle [open $out_file w]
puts $handle [join [lsort $lines] \n]
close $handle
puts [format "db_snapshot: %d instances, %d nets, %d guides written to %s" \
  [llength [$block getInsts]] [llength [$block getNets]] $guide_count $out_file]
