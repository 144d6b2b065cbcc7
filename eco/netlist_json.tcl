# Netlist to JSON for the cone comparison
yosys -import
source flow/settings.tcl

# Read the kit cells and macros for their pin directions
foreach lib [concat $liberty_files $macro_liberty_files] {
  read_liberty -lib $lib
}

# Read the netlist and write it out
read_verilog $::env(NETLIST)
hierarchy -top $design
opt_clean
write_json $::env(JSON)

# List the Liberty files for the cell functions
set handle [open $::env(JSON).libs w]
puts $handle [join $liberty_files \n]
close $handle
