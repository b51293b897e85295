# emuwren_csb in functional mode; times in ps, capacitances in fF

set core_period 1176
set reg_period 5000

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# Scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# On-chip variation; the SRAMs sit inside the slices, whose views carry their derate
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# Trace port
set trace_inputs [get_ports {tr_m0_valid tr_m0_data[*] tr_m1_valid tr_m1_data[*] tr_d_valid tr_d_data[*] tr_d_tag[*]}]
set trace_outputs [get_ports {tr_m0_credit tr_m1_credit tr_d_credit tr_ready}]
set_input_delay {*}$core -max 470 $trace_inputs
set_input_delay {*}$core -min 0 $trace_inputs
set_output_delay {*}$core -max 470 $trace_outputs
set_output_delay {*}$core -min 0 $trace_outputs

# Report channel
set_output_delay {*}$core -max 590 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rpt_valid rpt_data[*]}]

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_error reg_rdata[*]}]
set_input_delay {*}$reg -max 2500 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 2500 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# Scan ports are static here. scan_en is held at 0 by the case analysis above and so has no check of its
# own. The scan data inputs carry the trace port's budget and their hold check, and the outputs their
# hold check, but neither has a setup check: with scan_en held at 0 a scan input reaches
# only flop scan inputs that the mux deselects (sign-off's rtl check proves every register's next state
# equal to the RTL, which reads no scan input, at scan_en = 0), and the tester reads the outputs only in
# scan shift, where both are timed. Chain 39 holds the clk_reg flops, so its ports are timed against
# clk_reg.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 470 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$reg -max 470 [get_ports {scan_in[39]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$core -max 0 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$reg -max 0 [get_ports {scan_out[39]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[39]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]

# Resets assert asynchronously at the synchronizers' reset pins. The bound of one core cycle keeps
# the assertion from reaching any register later than the next edge; hold has no meaning there.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Register port synchronizers. Request, acknowledge and core-ready each pass two flops; the bound of
# one core cycle keeps the first stage's settling time whole, and hold across the asynchronous clocks
# has no meaning.
set req_sync [get_cells {u_core_regs.u_req_sync.stage1*}]
set reg_side_syncs [get_cells {u_reg_port.u_ack_sync.stage1* u_reg_port.u_ready_sync.stage1*}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to $req_sync
set_false_path -hold -from [get_clocks clk_reg] -to $req_sync
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $reg_side_syncs
set_false_path -hold -from [get_clocks clk_core] -to $reg_side_syncs

# Qualified data of the register port. Direction, address and write data stay in their clk_reg
# registers from before the request until after the acknowledge, and error and read data stay in
# their clk_core registers until the request falls. Each is read only after its synchronized
# handshake, so one core cycle bounds the skew between the bits, and hold has no meaning.
set request_data [get_cells {u_reg_port.core_write* u_reg_port.core_addr* u_reg_port.core_wdata*}]
set response_data [get_cells {u_core_regs.core_error* u_core_regs.core_rdata*}]
set_max_delay -ignore_clock_latency $core_period -from $request_data -to [get_clocks clk_core]
set_false_path -hold -from $request_data -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from $response_data -to [get_clocks clk_reg]
set_false_path -hold -from $response_data -to [get_clocks clk_reg]
