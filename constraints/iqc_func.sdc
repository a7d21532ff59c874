# Lofoten-IQC functional mode (ps, fF)

# core clock
# 888.9 ps (1.125 GHz) for releases 1.0 and 1.1. The 1.2 GHz speed grade reads this file
# with IQC_CORE_PERIOD = 833.3 in the environment, which the grade's flow and sign-off set.
set core_period [expr {[info exists ::env(IQC_CORE_PERIOD)] ? $::env(IQC_CORE_PERIOD) : 888.9}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# management clock
create_clock -name clk_mgmt -period 4000 [get_ports clk_mgmt]
set_clock_uncertainty -setup 100 [get_clocks clk_mgmt]
set_clock_uncertainty -hold 8 [get_clocks clk_mgmt]

# scan enable
# Shift paths are timed in the shift mode, so the enable sits at its functional value here.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set clock_ports [get_ports {clk_core clk_mgmt}]
set data_inputs [get_ports {rst_* cap_* lb_* cfg_in_valid cfg_in_data[*] cfg_out_ready scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their arcs get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_* */fakeram7_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_* */fakeram7_*}]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set mgmt_edge [at_mean_arrival clk_mgmt]

# capture bus
set capture_ports [get_ports {cap_valid cap_data[*]}]
set_input_delay {*}$core_edge -max 360 $capture_ports
set_input_delay {*}$core_edge -min 0 $capture_ports

# loopback samples
set loopback_ports [get_ports {lb_valid lb_data[*]}]
set_input_delay {*}$core_edge -max 445 $loopback_ports
set_input_delay {*}$core_edge -min 0 $loopback_ports

# tap bus
set tap_ports [get_ports {tap_strobe tap_data[*]}]
set_output_delay {*}$core_edge -max 445 $tap_ports
set_output_delay {*}$core_edge -min 0 $tap_ports

# configuration streams
set config_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_input_delay {*}$mgmt_edge -max 1800 $config_inputs
set_input_delay {*}$mgmt_edge -min 0 $config_inputs
set_output_delay {*}$mgmt_edge -max 1800 $config_outputs
set_output_delay {*}$mgmt_edge -min 0 $config_outputs

# resets
# Each reset port is asynchronous to its clock and lands on a two-flop synchronizer,
# so the wire is bounded by one period of its own clock and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_mgmt_n]
set_false_path -hold -from [get_ports rst_mgmt_n]

# clock crossings
# Requests and acknowledges cross by four-phase handshakes into two-flop synchronizers,
# and the data stays stable while the request is up. One core period bounds each path,
# and the two clocks have no phase relation, so hold is not checked between them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_core]

# scan ports
# Every port keeps the shift mode's budget against the clock of its chain (chain 7 is
# on clk_mgmt).
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 2000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 2000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$mgmt_edge -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$mgmt_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$mgmt_edge -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$mgmt_edge -min 0 [get_ports {scan_out[7]}]

# The scan flops check SI whatever scan_en holds, so the scan ports still reach them
# here, but the chains carry no functional data. The shift mode times these paths.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
