name,figure,value
gibsons_chan-base,bench_block_cycles,1024
gibsons_chan-base,bench_lanes,6
gibsons_chan-base,bench_report_latency,4
gibsons_chan-base,bench_windows_per_block,768
gibsons_chan-base,cell_area_um2,1.40141e+06
gibsons_chan-base,core_area_um2,5.35348e+06
gibsons_chan-base,die_area_um2,5.86901e+06
gibsons_chan-base,die_aspect,2
gibsons_chan-base,excepted_endpoints,3724
gibsons_chan-base,exceptions,11
gibsons_chan-base,hold_slack_ns,0.108399
gibsons_chan-base,max_delays_ns,80.23
gibsons_chan-base,period_ns,9.615
gibsons_chan-base,power_mw,308.284
gibsons_chan-base,setup_slack_ns,0.052194
gibsons_chan-base,synth_cells,95214
gibsons_chan-base,timed_endpoints,125078
gibsons_chan-base,windows_per_lane,128
gibsons_chan-base,wire_length_um,6.04441e+06
gibsons_chan-eco,bench_block_cycles,1024
gibsons_chan-eco,bench_lanes,6
gibsons_chan-eco,bench_report_latency,4
gibsons_chan-eco,bench_windows_per_block,768
gibsons_chan-eco,cell_area_um2,1.40249e+06
gibsons_chan-eco,core_area_um2,5.35348e+06
gibsons_chan-eco,die_area_um2,5.86901e+06
gibsons_chan-eco,die_aspect,2
gibsons_chan-eco,excepted_endpoints,3836
gibsons_chan-eco,exceptions,12
gibsons_chan-eco,hold_slack_ns,0.108409
gibsons_chan-eco,max_delays_ns,74.415
gibsons_chan-eco,period_ns,9.615
gibsons_chan-eco,power_mw,308.462
gibsons_chan-eco,setup_slack_ns,0.03442
gibsons_chan-eco,synth_cells,95145
gibsons_chan-eco,timed_endpoints,125157
gibsons_chan-eco,windows_per_lane,128
gibsons_chan-eco,wire_length_um,6.06718e+06
gibsons_chan-eco3,bench_block_cycles,1024
gibsons_chan-eco3,bench_lanes,6
gibsons_chan-eco3,bench_report_latency,4
gibsons_chan-eco3,bench_windows_per_block,768
gibsons_chan-eco3,cell_area_um2,1.42122e+06
gibsons_chan-eco3,core_area_um2,5.35348e+06
gibsons_chan-eco3,die_area_um2,5.86901e+06
gibsons_chan-eco3,die_aspect,2
gibsons_chan-eco3,excepted_endpoints,3834
gibsons_chan-eco3,exceptions,12
gibsons_chan-eco3,hold_slack_ns,0.10729
gibsons_chan-eco3,max_delays_ns,74.415
gibsons_chan-eco3,period_ns,9.615
gibsons_chan-eco3,power_mw,312.462
gibsons_chan-eco3,setup_slack_ns,-0.200604
gibsons_chan-eco3,synth_cells,93461
gibsons_chan-eco3,timed_endpoints,125156
gibsons_chan-eco3,windows_per_lane,128
gibsons_chan-eco3,wire_length_um,5.91497e+06
