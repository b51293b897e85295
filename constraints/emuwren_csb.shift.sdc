# emuwren_csb in scan shift; times in ps, capacitances in fF

set period 10000

# Both clocks at the tester's shift rate
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_reg -period $period [get_ports clk_reg]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# Shift holds scan_en high, which selects the scan inputs of every flop, opens every clock gate and
# holds the synchronized resets inactive.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation; the SRAMs sit inside the slices, whose views carry their derate
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester timing, 4000 ps each way. Chain 39 holds the clk_reg flops, so it and the register port are
# timed against clk_reg, every other port against clk_core.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[39]}]
set reg_outputs [get_ports {reg_ack reg_error reg_rdata[*] scan_out[39]}]
set core_inputs [get_ports {tr_m0_valid tr_m0_data[*] tr_m1_valid tr_m1_data[*] tr_d_valid tr_d_data[*] tr_d_tag[*] scan_en}]
set core_outputs [get_ports {tr_m0_credit tr_m1_credit tr_d_credit tr_ready rpt_valid rpt_data[*]}]
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$reg -max 4000 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 4000 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# Resets assert asynchronously at the synchronizers' reset pins; the bound and the reason are those of
# the functional mode.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Register port synchronizers, bounded as in the functional mode: the functional D inputs keep their
# timing checks while scan_en is high, so the crossings stay under the same exceptions.
set req_sync [get_cells {u_core_regs.u_req_sync.stage1*}]
set reg_side_syncs [get_cells {u_reg_port.u_ack_sync.stage1* u_reg_port.u_ready_sync.stage1*}]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_reg] -to $req_sync
set_false_path -hold -from [get_clocks clk_reg] -to $req_sync
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_core] -to $reg_side_syncs
set_false_path -hold -from [get_clocks clk_core] -to $reg_side_syncs

# Qualified data of the register port. Direction, address and write data stay in their clk_reg
# registers from before the request until after the acknowledge, and error and read data stay in
# their clk_core registers until the request falls. Each is read only after its synchronized
# handshake, so one shift cycle bounds the skew between the bits, and hold has no meaning.
set request_data [get_cells {u_reg_port.core_write* u_reg_port.core_addr* u_reg_port.core_wdata*}]
set response_data [get_cells {u_core_regs.core_error* u_core_regs.core_rdata*}]
set_max_delay -ignore_clock_latency $period -from $request_data -to [get_clocks clk_core]
set_false_path -hold -from $request_data -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $period -from $response_data -to [get_clocks clk_reg]
set_false_path -hold -from $response_data -to [get_clocks clk_reg]
