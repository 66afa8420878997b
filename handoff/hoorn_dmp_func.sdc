# Copy of constraints/func.sdc written by make views
# Hoorn-DMP functional mode

# Core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Hold scan shift and the test bypasses off, as the system does
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Give the SRAMs twice the derate, because their Liberty has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Drive every input from the neighbour's buffer and load every output
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival cfg_clk]

# RE input stream
set re_inputs [get_ports {re_tvalid re_tdata[*] re_tuser[*] re_tkeep[*] re_tlast}]
set_input_delay {*}$core -max 356 $re_inputs
set_input_delay {*}$core -min 0 $re_inputs
set_output_delay {*}$core -max 356 [get_ports re_tready]
set_output_delay {*}$core -min 0 [get_ports re_tready]

# Weight load
set wgt_inputs [get_ports {wgt_valid wgt_data[*] wgt_addr[*] wgt_trp}]
set_input_delay {*}$core -max 400 $wgt_inputs
set_input_delay {*}$core -min 0 $wgt_inputs
set_output_delay {*}$core -max 400 [get_ports wgt_ready]
set_output_delay {*}$core -min 0 [get_ports wgt_ready]

# Phase input
set cpe_inputs [get_ports {cpe_valid cpe_data[*] cpe_carrier[*] cpe_symbol[*] cpe_trp}]
set_input_delay {*}$core -max 400 $cpe_inputs
set_input_delay {*}$core -min 0 $cpe_inputs
set_output_delay {*}$core -max 400 [get_ports cpe_ready]
set_output_delay {*}$core -min 0 [get_ports cpe_ready]

# LLR output stream. Its ready is the one input that is not registered first: it drives the output register's
# hold enable, so the 444 ps budget binds that path.
set llr_outputs [get_ports {llr_tvalid llr_tdata[*] llr_tuser[*] llr_tlast}]
set_output_delay {*}$core -max 444 $llr_outputs
set_output_delay {*}$core -min 0 $llr_outputs
set_input_delay {*}$core -max 444 [get_ports llr_tready]
set_input_delay {*}$core -min 0 [get_ports llr_tready]

# Scan ports, idle in this mode
set_input_delay {*}$core -max 444 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port -max 2000 $reg_inputs
set_input_delay {*}$port -min 0 $reg_inputs
set_output_delay {*}$port -max 2000 $reg_outputs
set_output_delay {*}$port -min 0 $reg_outputs

# Bound the asynchronous assertion of each reset to one period of its own clock, since each is released through
# a synchroniser in its own domain. The assertion also drops the port handshakes at once, so the register-port
# reset reaches reg_ack within its 2 ns budget.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 888.8
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] 4000
# Leave the hold of both resets unchecked for the same reason
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Bound the handshake crossing from the core to the register port to one core period. The acknowledge passes a
# two-flop synchroniser and the read data are held while it is raised.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] 888.8
# Leave the hold of that crossing unchecked, since the two clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Bound the crossing from the register port to the core to one core period. The request passes a two-flop
# synchroniser and the address and write data are held while it is raised.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] 888.8
# Leave the hold of that crossing unchecked, since the two clocks have no fixed phase
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
