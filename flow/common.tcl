# Snowbrush-BRX OpenROAD session setup

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

# Read the slow-corner views
proc read_libraries {} {
  global liberty_files macro_liberty_files platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat $liberty_files $macro_liberty_files] {
    read_liberty $lib
  }
}

# Set wire parasitics
# The platform gives M8 and M9 no resistance, which the power grid analysis
# refuses, so they take the extraction rules' values. Clock wires are
# estimated on M5 rather than the platform's average.
proc set_parasitics {} {
  global platform_dir layer_rc_m8 layer_rc_m9 wire_rc_layer_clock
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $layer_rc_m8
  set_layer_rc -layer M9 -resistance $layer_rc_m9
  set_wire_rc -clock -layer $wire_rc_layer_clock
}

# Open the previous stage's checkpoint
proc load_stage {stage} {
  global build_dir flow_sdc
  read_libraries
  read_db $build_dir/$stage.odb
  read_sdc $flow_sdc
  set_parasitics
}

# Rename instances that share a name with a net
# The clock tree stage gave some trunk buffers their net's name. A SPEF then
# names an instance pin and a net node alike, its reader drops the net's
# parasitics, and a Verilog netlist cannot declare the name twice.
proc rename_clashing_instances {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename ${name}_buffer
      puts "renamed $name to ${name}_buffer"
    }
  }
}

# Write this stage's checkpoint
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# Convert between microns and database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Round up to a grid in microns
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Repair hold with the kit's hold cells
# The placement list bars them with the other narrow cells, so they are
# allowed for the hold repair alone.
proc repair_hold {margin args} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $hold_cells
}
