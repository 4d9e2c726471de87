# CLOCKS
# Scan shift runs both clocks at 100 MHz. They stay asynchronous, as in functional mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The bound on crossings and asynchronous inputs is one functional clk period in this mode too.
set crossing_bound 833

# MODE
# Shift mode holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set data_inputs [get_ports {rst_n presetn req_valid req_opcode* req_tenant* req_action* req_key* rsp_ready slow_ready
                            apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_views [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_views
set_timing_derate -late 1.10 -cell_delay $sram_views

# CORE PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set core_inputs [get_ports {req_valid req_opcode* req_tenant* req_action* req_key* rsp_ready slow_ready}]
set core_outputs [get_ports {req_ready rsp_valid rsp_status* rsp_tcp_state* rsp_action*
                             slow_valid slow_reason* slow_tenant* slow_tcp_state* slow_action* slow_key*}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# SCAN PORTS
# Chains 0 to 6 hold clk flops and chain 7 the pclk flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 4000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 4000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# APB PORTS
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# Both resets are asynchronous inputs that only synchronizers read, so they get a bound in place of a
# clocked check, and no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB CROSSING
set sync_inputs [get_pins {*_sync.stage1_q*/D}]
set apb_held [get_cells {u_apb_side.request_write_q* u_apb_side.request_address_q* u_apb_side.request_wdata_q*}]
set core_held [get_cells {u_regs.response_rdata_q* u_regs.response_error_q*}]
# The crossing keeps its functional-mode bound in shift, since both clocks stay asynchronous: a
# request or acknowledge meets a two-flop synchronizer, and held data is read only after its request.
set_max_delay -ignore_clock_latency $crossing_bound -to $sync_inputs
set_false_path -hold -to $sync_inputs
set_max_delay -ignore_clock_latency $crossing_bound -from $apb_held -to [get_clocks clk]
set_false_path -hold -from $apb_held -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from $core_held -to [get_clocks pclk]
set_false_path -hold -from $core_held -to [get_clocks pclk]
