# Snowbrush-BRX synthesis
yosys -import
source flow/settings.tcl
file mkdir $build_dir

# Read the kit cells and macros as black boxes
# The clock gate cell is instantiated in the RTL and must resolve to the kit's.
foreach lib [concat $liberty_files $macro_liberty_files] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL, package first
set rtl_files rtl/brx_pkg.sv
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $rtl_files} {
    lappend rtl_files $file
  }
}
read_slang --top $design {*}$rtl_files
hierarchy -check -top $design
chformal -remove

# Elaborate and flatten
# ABC runs later, once the registers carry their RTL names.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name each flop after its register bit
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops
# DFFHQx4 is barred because it has no scan twin, so every flop maps to a
# DFFHQN cell, which the scan swap replaces by its SDFH twin.
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth_flop_liberty {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the core clock
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $synth_abc_driver"
puts $handle "set_load $synth_abc_load_ff"
close $handle
set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}
abc -D $synth_clock_ps {*}$liberty_args {*}$dont_use_args -constr $constraint_file

# Check the SLVT share
set cells [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
set slvt_cells [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_SL] 0]
set slvt_share [expr {double($slvt_cells) / $cells}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt_cells $cells [expr {100 * $slvt_share}]]
if {$slvt_share > $synth_slvt_max_share} {
  error "SLVT share above [expr {100 * $synth_slvt_max_share}]%"
}

# Clean up and tie constants
# Every constant input gets a tie cell of its own, which placement puts at
# its load. One shared tie per polarity left a 12-load net across the die.
splitnets
opt_clean -purge
hilomap -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report and write the netlist
set macro_args {}
foreach lib $macro_liberty_files {
  lappend macro_args -liberty $lib
}
tee -o $build_dir/1_synth_stat.rpt stat {*}$liberty_args {*}$macro_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
