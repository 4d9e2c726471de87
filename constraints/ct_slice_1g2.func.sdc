# CLOCKS
set period 833
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in functional mode. The shift mode has its own file with scan_en at 1.
set_case_analysis 0 [get_ports scan_en]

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
# Request and response keep their share of the period, since their neighbours run on the same clock.
# The slow path keeps its 550 ps, because its receiver sits across the pipeline.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set request_budget [expr {0.45 * $period}]
set response_budget [expr {0.40 * $period}]

set_input_delay {*}$outside -max $request_budget [get_ports {req_valid req_opcode* req_tenant* req_action* req_key*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_opcode* req_tenant* req_action* req_key*}]
set_output_delay {*}$outside -max $request_budget [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

set_input_delay {*}$outside -max $response_budget [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]
set_output_delay {*}$outside -max $response_budget [get_ports {rsp_valid rsp_status* rsp_tcp_state* rsp_action*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_status* rsp_tcp_state* rsp_action*}]

set_input_delay {*}$outside -max 550 [get_ports slow_ready]
set_input_delay {*}$outside -min 0 [get_ports slow_ready]
set_output_delay {*}$outside -max 550 [get_ports {slow_valid slow_reason* slow_tenant* slow_tcp_state* slow_action* slow_key*}]
set_output_delay {*}$outside -min 0 [get_ports {slow_valid slow_reason* slow_tenant* slow_tcp_state* slow_action* slow_key*}]

# APB PORTS
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# SCAN PORTS
# Chains 0 to 6 hold clk flops and chain 7 the pclk flops. With scan_en low the chains carry
# nothing: the tester holds the scan inputs still and nobody reads the scan outputs. They are timed
# from the mean clock arrival like the other ports, so hold at the first flop of a chain does not
# have to cover the tree's insertion delay, and bounded to one clk period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside 0 $core_scan_in
set_output_delay {*}$outside 0 $core_scan_out
set_input_delay {*}$apb_outside 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside 0 [get_ports {scan_out[7]}]
set_max_delay $period -from [get_ports scan_in*]
set_max_delay $period -to [get_ports scan_out*]

# RESETS
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# Both resets are asynchronous inputs that only synchronizers read, so they get a bound in place of a
# clocked check, and no hold check.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB CROSSING
set sync_inputs [get_pins {*_sync.stage1_q*/D}]
set apb_held [get_cells {u_apb_side.request_write_q* u_apb_side.request_address_q* u_apb_side.request_wdata_q*}]
set core_held [get_cells {u_regs.response_rdata_q* u_regs.response_error_q*}]
# Every crossing between clk and pclk is qualified: a request or acknowledge that meets a two-flop
# synchronizer, or held data that is read only after its synchronized request. Each is bounded to one
# clk period, so the held data settles before the request is seen, and has no hold check.
set_max_delay -ignore_clock_latency $period -to $sync_inputs
set_false_path -hold -to $sync_inputs
set_max_delay -ignore_clock_latency $period -from $apb_held -to [get_clocks clk]
set_false_path -hold -from $apb_held -to [get_clocks clk]
set_max_delay -ignore_clock_latency $period -from $core_held -to [get_clocks pclk]
set_false_path -hold -from $core_held -to [get_clocks pclk]
