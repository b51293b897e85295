# emuwren_csb: the top level with its four csb_slice instances.
kind = "block"
kit = "asap7"
cells = 28000                      # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; the slice holds 1.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176                  # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0                    # register port, asynchronous to clk_core
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz on both clock ports
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "tr_*"                      # trace ingress inputs, credits and tr_ready
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "rpt_*"                     # report channel, outputs only
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "reg_*"                     # register port, timed to clk_reg
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"                         # tester timing in scan shift
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_msgs_per_kcycle"   # from 'FIGURE msgs_per_kcycle N' in the sustained workload run
min = 1990

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 271.134 x 328.320 um from the slice at 52%
max = 89020
