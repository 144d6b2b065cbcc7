# Nets of the start database and their drivers, for the cone comparison
source flow/settings.tcl

foreach name {ECO_START NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "start_nets: set $name"
  }
}
read_db $::env(ECO_START)

# Write each signal net driven by a cell, without escapes
set handle [open $::env(NETS) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      puts $handle "[string map {\\ ""} [$net getName]] [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]"
      incr count
      break
    }
  }
}
close $handle
puts "start_nets: $count nets written to $::env(NETS)"
