# csb_slice in functional mode; times in ps, capacitances in fF

set period 1176

# clk_core
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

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

# The slice's Liberty views are written without a driver on the clock, because the top's tree drives
# that pin and write_timing_model would count the driver into every arc.
if {![info exists ::csb_liberty_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
}

# Port budgets, counted from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Every input is registered at the pin and every output leaves a register. The top's side gets 60% of
# the cycle (0.6 x 1176 = 705.6 ps) and the slice's side 40% (470.4 ps). An input thus arrives 705.6 ps
# after the edge, and an output must leave 705.6 ps before the next edge, which leaves the slice
# 470.4 - 35 = 435.4 ps from pin to register and from register to pin.
set top_share [expr {0.6 * $period}]
set_input_delay {*}$core -max $top_share [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $top_share [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
