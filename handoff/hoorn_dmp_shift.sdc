# Copy of constraints/shift.sdc written by make views
# Hoorn-DMP scan shift mode

# Tester clocks, both at the shift rate and in phase
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Shift with clock gates open and both resets taken from their pins, as the tester runs it
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Give the SRAMs twice the derate, because their Liberty has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Drive every input from the neighbour's buffer and load every output
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Give the tester 40% of the shift period at every pin, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival cfg_clk]

# Scan chains and the core reset, on clk
set core_inputs [get_ports {scan_in[*] rst_n}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Stream interfaces, on clk
set stream_inputs [get_ports {re_tvalid re_tdata[*] re_tuser[*] re_tkeep[*] re_tlast wgt_valid wgt_data[*] wgt_addr[*]
  wgt_trp cpe_valid cpe_data[*] cpe_carrier[*] cpe_symbol[*] cpe_trp llr_tready}]
set stream_outputs [get_ports {re_tready wgt_ready cpe_ready llr_tvalid llr_tdata[*] llr_tuser[*] llr_tlast}]
set_input_delay {*}$core -max 2000 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 2000 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Register port and its reset, on cfg_clk
set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] cfg_rst_n}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port -max 2000 $port_inputs
set_input_delay {*}$port -min 0 $port_inputs
set_output_delay {*}$port -max 2000 $port_outputs
set_output_delay {*}$port -min 0 $port_outputs
