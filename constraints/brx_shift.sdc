# Snowbrush-BRX scan shift constraints

# periods in ps, the test clock's and the functional core clock's
set test_period 10000
set core_period 888.889
set hold_uncertainty 8
set lanes {0 1 2 3}

# test clock
# Every clock port carries the 100 MHz test clock in shift, so each clock
# keeps its functional name and all of them share one waveform.
foreach clock {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  create_clock -name $clock -period $test_period [get_ports $clock]
  set_clock_uncertainty -setup 300 [get_clocks $clock]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SRAM macros
# Their Liberty is a typical view only, so their delays carry 10%.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# test controls
# Shift holds scan_en and test_mode at 1, which selects SI on every flop and
# opens every clock gate.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set budget [expr {0.4 * $test_period}]

# lanes
foreach lane $lanes {
  set lane_side [at_mean_arrival rx_clk$lane]
  set lane_inputs [get_ports [list rx_data${lane}[*] rx_valid$lane rx_rst_n$lane scan_in[$lane]]]
  set_input_delay {*}$lane_side -max $budget $lane_inputs
  set_input_delay {*}$lane_side -min 0 $lane_inputs
  set_output_delay {*}$lane_side -max $budget [get_ports scan_out[$lane]]
  set_output_delay {*}$lane_side -min 0 [get_ports scan_out[$lane]]
}

# AXI4-Lite and the cfg_clk chain
set cfg_side [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready cfg_rst_n scan_in[4]}]
set cfg_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] scan_out[4]}]
set_input_delay {*}$cfg_side -max $budget $cfg_inputs
set_input_delay {*}$cfg_side -min 0 $cfg_inputs
set_output_delay {*}$cfg_side -max $budget $cfg_outputs
set_output_delay {*}$cfg_side -min 0 $cfg_outputs

# grants, local time, hand-off, marks, test controls and the core_clk chains
set core_side [at_mean_arrival core_clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 5} {$chain <= 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {gr_valid gr_desc[*] lt_time[*] ho_ready[*] core_rst_n
  scan_en test_mode} $core_scan_in]]
set core_outputs [get_ports [concat {gr_ready ho_valid[*] ho_payload[*] ho_parity[*] ho_tag[*]
  mk_valid[*] mk_codec[*] mk_time[*]} $core_scan_out]]
set_input_delay {*}$core_side -max $budget $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max $budget $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# lane to core crossings
# The lane clocks are asynchronous to core_clk in function, and shift
# captures only SI, so these paths keep the functional bound of one core
# period and no hold check.
foreach lane $lanes {
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
}
