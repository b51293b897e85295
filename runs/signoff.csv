name,figure,value
csb_slice,bench_beats_per_kcycle,1000
csb_slice,bench_msgs_per_kcycle,1998
csb_slice,cell_area_um2,4007.5
csb_slice,core_area_um2,17188.5
csb_slice,die_area_um2,17377.7
csb_slice,excepted_endpoints,0
csb_slice,exceptions,2
csb_slice,hold_slack_ns,0.005238
csb_slice,period_ns,1.176
csb_slice,power_mw,54.5029
csb_slice,setup_slack_ns,0.072836
csb_slice,synth_cells,18456
csb_slice,timed_endpoints,19328
csb_slice,wire_length_um,189255
emuwren_csb,bench_beats_per_kcycle,1000
emuwren_csb,bench_msgs_per_kcycle,1998
emuwren_csb,cell_area_um2,4736.9
emuwren_csb,core_area_um2,88584.5
emuwren_csb,die_area_um2,89018.7
emuwren_csb,excepted_endpoints,424
emuwren_csb,exceptions,24
emuwren_csb,hold_slack_ns,0.001487
emuwren_csb,max_delays_ns,11.176
emuwren_csb,period_ns,1.176
emuwren_csb,power_mw,225.251
emuwren_csb,setup_slack_ns,0.094171
emuwren_csb,synth_cells,18162
emuwren_csb,timed_endpoints,26488
emuwren_csb,wire_length_um,373861
