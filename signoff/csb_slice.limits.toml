# csb_slice: the checker slice, hardened once and placed four times in emuwren_csb.
# Port budgets of the slice follow the top-level floorplan and stand in the slice's own configuration.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 cells

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% per rail; the top holds 2.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176                  # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 115.344 x 150.660 um, 52% utilization
max = 17378
