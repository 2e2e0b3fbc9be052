name,figure,value
gibsons_chan-base,bench_block_cycles,1024
gibsons_chan-base,bench_lanes,6
gibsons_chan-base,bench_report_latency,4
gibsons_chan-base,bench_windows_per_block,768
gibsons_chan-base,cell_area_um2,1.35433e+06
gibsons_chan-base,core_area_um2,5.35348e+06
gibsons_chan-base,die_area_um2,5.86901e+06
gibsons_chan-base,die_aspect,2
gibsons_chan-base,excepted_endpoints,3826
gibsons_chan-base,exceptions,12
gibsons_chan-base,hold_slack_ns,0.107334
gibsons_chan-base,max_delays_ns,164.145
gibsons_chan-base,period_ns,9.615
gibsons_chan-base,power_mw,306.665
gibsons_chan-base,setup_slack_ns,0.58147
gibsons_chan-base,synth_cells,91659
gibsons_chan-base,timed_endpoints,120435
gibsons_chan-base,windows_per_lane,128
gibsons_chan-base,wire_length_um,5.62625e+06
