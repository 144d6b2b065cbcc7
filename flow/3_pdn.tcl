# Snowbrush-BRX power grid
source flow/common.tcl
load_stage 2_floorplan

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 follow the rows as in the kit's grid, M5 and M6 carry
# them up, and M7 to M9 form the top mesh with the block pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_top_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
foreach {layer strap} [list M5 $pdn_m5 M6 $pdn_m6 M7 $pdn_m7 M8 $pdn_m8 M9 $pdn_m9] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Join the layers
# The default via arrays above M6 break the cut spacing rules, so those
# connections get an explicit cut pitch. The rails' vias are spaced out to
# keep the detailed router's memory down.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch $pdn_cut_pitch_m1_m2
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m8
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $pdn_cut_pitch_m6_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# Reach the SRAM supply pins
# Their VDD and VSS run across each macro on M4, under the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
