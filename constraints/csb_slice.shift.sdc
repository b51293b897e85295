# csb_slice in scan shift; times in ps, capacitances in fF

set period 10000

# clk_core at the tester's shift rate
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Shift holds scan_en high, which selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical timing view, so they carry twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The slice's Liberty views are written without a driver on the clock (see the functional mode).
if {![info exists ::csb_liberty_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
}

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# The same 60/40 split as in the functional mode, of the 10 ns shift cycle. The top's own tester budget
# of 4000 ps plus its wiring fits in its 6000 ps share.
set top_share [expr {0.6 * $period}]
set_input_delay {*}$core -max $top_share [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $top_share [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
