# Lofoten-IQC scan shift mode (ps, fF)

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_mgmt -period 10000 [get_ports clk_mgmt]
set_clock_uncertainty -setup 100 [get_clocks {clk_core clk_mgmt}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_mgmt}]

# scan enable
# Every flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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

# core domain ports and chains 0 to 6
set core_inputs [get_ports {rst_core_n cap_* lb_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {tap_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# management domain ports and chain 7
set mgmt_inputs [get_ports {rst_mgmt_n cfg_in_valid cfg_in_data[*] cfg_out_ready scan_in[7]}]
set mgmt_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] scan_out[7]}]
set_input_delay {*}$mgmt_edge -max 2000 $mgmt_inputs
set_input_delay {*}$mgmt_edge -min 0 $mgmt_inputs
set_output_delay {*}$mgmt_edge -max 2000 $mgmt_outputs
set_output_delay {*}$mgmt_edge -min 0 $mgmt_outputs

# the enable reaches both domains
set_input_delay {*}$mgmt_edge -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$mgmt_edge -min 0 -add_delay [get_ports scan_en]

# clock crossings
# No chain crosses clocks, so the only paths between the domains are the functional
# handshakes, whose capture the enable blocks. The tester clocks have no phase relation,
# so each path keeps a one-period bound and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
