# Snowbrush-BRX functional constraints

# clock periods in ps
set core_period 888.889
set cfg_period 1777.778
set rx_period 1551.5
set hold_uncertainty 8
set lanes {0 1 2 3}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# cfg_clk
# It is core_clk divided by two outside the block with rising edges aligned,
# so both clocks start at 0 and paths between them are timed as synchronous.
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 53.34 [get_clocks cfg_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks cfg_clk]

# rx_clk0 to rx_clk3
foreach lane $lanes {
  create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
  set_clock_uncertainty -setup 46.55 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks rx_clk$lane]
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
# They are held at 0 in functional operation. The flow's own constraints
# (brx_flow.sdc) set brx_test_inputs_free to leave them free and untimed, so
# that the scan shift paths get hold repair.
if {![info exists brx_test_inputs_free] || !$brx_test_inputs_free} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_input_delay 0 -clock core_clk [get_ports {scan_en test_mode}]
}

# drivers and loads
# The hand-off timing views set brx_inputs_undriven, because
# write_timing_model would count a clock port's driving cell into every arc.
if {![info exists brx_inputs_undriven] || !$brx_inputs_undriven} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set cfg_side [at_mean_arrival cfg_clk]

# lanes
# Each word and burst-valid bit is stable at the pins from 200 ps before to
# 200 ps after the rising edge of its lane clock, so these are timed against
# the clock at its pin.
foreach lane $lanes {
  set lane_inputs [get_ports [list rx_data${lane}[*] rx_valid$lane]]
  set_input_delay -clock rx_clk$lane -max [expr {$rx_period - 200}] $lane_inputs
  set_input_delay -clock rx_clk$lane -min 200 $lane_inputs
}

# grants and local time
set grant_inputs [get_ports {gr_valid gr_desc[*] lt_time[*]}]
set_input_delay {*}$core_side -max [expr {0.45 * $core_period}] $grant_inputs
set_input_delay {*}$core_side -min 0 $grant_inputs
set_output_delay {*}$core_side -max [expr {0.45 * $core_period}] [get_ports gr_ready]
set_output_delay {*}$core_side -min 0 [get_ports gr_ready]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$cfg_side -max [expr {0.5 * $cfg_period}] $axi_inputs
set_input_delay {*}$cfg_side -min 0 $axi_inputs
set_output_delay {*}$cfg_side -max [expr {0.5 * $cfg_period}] $axi_outputs
set_output_delay {*}$cfg_side -min 0 $axi_outputs

# hand-off and marks
set east_outputs [get_ports {ho_valid[*] ho_payload[*] ho_parity[*] ho_tag[*]
  mk_valid[*] mk_codec[*] mk_time[*]}]
set_input_delay {*}$core_side -max [expr {0.4 * $core_period}] [get_ports {ho_ready[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {ho_ready[*]}]
set_output_delay {*}$core_side -max [expr {0.4 * $core_period}] $east_outputs
set_output_delay {*}$core_side -min 0 $east_outputs

# scan ports
# They carry data only in shift (brx_shift.sdc). In function scan_en holds
# every SI deselected, so each port is only bounded by one period of its
# chain's clock (chains 0 to 3 the lane clocks, 4 cfg_clk, 5 to 16
# core_clk), with no hold relation. The flow's own copy times them against
# those clocks instead, which gives the ends of each chain hold repair.
set chain_clocks [list 0 rx_clk0 $rx_period 1 rx_clk1 $rx_period 2 rx_clk2 $rx_period \
  3 rx_clk3 $rx_period 4 cfg_clk $cfg_period]
for {set chain 5} {$chain <= 16} {incr chain} {
  lappend chain_clocks $chain core_clk $core_period
}
foreach {chain clock period} $chain_clocks {
  if {[info exists brx_test_inputs_free] && $brx_test_inputs_free} {
    set chain_side [at_mean_arrival $clock]
    set_input_delay {*}$chain_side 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$chain_side 0 [get_ports scan_out[$chain]]
  } else {
    set_max_delay -ignore_clock_latency $period -from [get_ports scan_in[$chain]]
    set_false_path -hold -from [get_ports scan_in[$chain]]
    set_max_delay -ignore_clock_latency $period -to [get_ports scan_out[$chain]]
    set_false_path -hold -to [get_ports scan_out[$chain]]
  }
}

# resets
# Every reset pin is asynchronous and feeds only a two-stage synchronizer in
# its own domain. One period of that clock bounds the path regardless of the
# tree, which keeps assertion and release within the synchronizer's latency.
# There is no hold relation in function. In shift the tester drives the
# resets against the test clock (brx_shift.sdc), so the flow's own copy times
# their hold from the mean clock arrival as shift does, and the flow repairs
# it at both corners.
set reset_clocks [list core_rst_n core_clk $core_period cfg_rst_n cfg_clk $cfg_period]
foreach lane $lanes {
  lappend reset_clocks rx_rst_n$lane rx_clk$lane $rx_period
}
foreach {reset clock period} $reset_clocks {
  set_max_delay -ignore_clock_latency $period -from [get_ports $reset]
  if {[info exists brx_test_inputs_free] && $brx_test_inputs_free} {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $reset]
  } else {
    set_false_path -hold -from [get_ports $reset]
  }
}

# lane to core crossings
# Each rx_clkN to core_clk path is a Gray write pointer bit or the lane
# reset state going into a brx_sync first stage, or a FIFO word that is read
# at least two core cycles after its pointer crossed. One core period, less
# than the lane period, keeps the pointer bits from skewing into each other
# and bounds the word's settling. The clocks are asynchronous, so there is no
# hold relation. Nothing runs from core_clk back to a lane clock.
foreach lane $lanes {
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
}
