# Zenith-EQ scan shift mode

# Use the helper for port budgets (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Define the core clock from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Define the fabric clock from the tester
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM twice as much, because it has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Shift every chain with the clock gates open and the reset bypass on
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Hold the core reset inactive, as the tester does while the chains shift
set_case_analysis 1 [get_ports rst_n]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Give the tester 3 ns of the 10 ns cycle each way, from the mean clock arrival
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Budget the scan chains, 0 to 15 on clk and 16 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# Budget the core data ports
set core_inputs [get_ports {op_valid op_data[*] pil_valid pil_last pil_data[*] smp_valid smp_last smp_data[*] eq_ready}]
set core_outputs [get_ports {op_ready pil_ready smp_ready eq_valid eq_last eq_data[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Budget the AHB-Lite slave and the fabric reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 3000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 3000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Bound the configuration crossing, hclk to clk
# The functional crossings keep their layout bound of one functional clk period
# here too, because the clocks stay asynchronous in shift.
set_max_delay 889 -ignore_clock_latency -from [get_cells u_cfg_crossing.held_q*] -to [get_cells u_cfg_crossing.config_q*]
set_false_path -hold -from [get_cells u_cfg_crossing.held_q*] -to [get_cells u_cfg_crossing.config_q*]
# The request toggle and the answer to the core's request enter two-stage synchronizers on clk.
set_max_delay 889 -ignore_clock_latency -from [get_cells {u_cfg_crossing.request_q* u_cfg_crossing.answer_q*}] \
  -to [get_cells {u_cfg_crossing.u_request_sync.stage_q[0]* u_cfg_crossing.u_answer_sync.stage_q[0]*}]
set_false_path -hold -from [get_cells {u_cfg_crossing.request_q* u_cfg_crossing.answer_q*}] \
  -to [get_cells {u_cfg_crossing.u_request_sync.stage_q[0]* u_cfg_crossing.u_answer_sync.stage_q[0]*}]
# The acknowledge toggle, the core's copy flag and its request enter two-stage synchronizers on hclk.
set_max_delay 889 -ignore_clock_latency -from [get_cells {u_cfg_crossing.acknowledge_q* u_cfg_crossing.has_config_q* u_cfg_crossing.asking_q*}] \
  -to [get_cells {u_cfg_crossing.u_acknowledge_sync.stage_q[0]* u_cfg_crossing.u_has_config_sync.stage_q[0]* u_cfg_crossing.u_asking_sync.stage_q[0]* \
  u_status_crossing.u_ready_sync.stage_q[0]*}]
set_false_path -hold -from [get_cells {u_cfg_crossing.acknowledge_q* u_cfg_crossing.has_config_q* u_cfg_crossing.asking_q*}] \
  -to [get_cells {u_cfg_crossing.u_acknowledge_sync.stage_q[0]* u_cfg_crossing.u_has_config_sync.stage_q[0]* u_cfg_crossing.u_asking_sync.stage_q[0]* \
  u_status_crossing.u_ready_sync.stage_q[0]*}]

# Bound the status crossing, clk to hclk
# The held status is stable while the synchronized request toggle enables its
# capture, so the data path is bounded to one functional clk period with no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_cells u_status_crossing.held_q*] -to [get_cells u_status_crossing.status_q*]
set_false_path -hold -from [get_cells u_status_crossing.held_q*] -to [get_cells u_status_crossing.status_q*]
# The request toggle enters a two-stage synchronizer on hclk.
set_max_delay 889 -ignore_clock_latency -from [get_cells u_status_crossing.request_q*] -to [get_cells u_status_crossing.u_request_sync.stage_q[0]*]
set_false_path -hold -from [get_cells u_status_crossing.request_q*] -to [get_cells u_status_crossing.u_request_sync.stage_q[0]*]
# The acknowledge toggle enters a two-stage synchronizer on clk.
set_max_delay 889 -ignore_clock_latency -from [get_cells u_status_crossing.acknowledge_q*] -to [get_cells u_status_crossing.u_acknowledge_sync.stage_q[0]*]
set_false_path -hold -from [get_cells u_status_crossing.acknowledge_q*] -to [get_cells u_status_crossing.u_acknowledge_sync.stage_q[0]*]
