name,figure,value
npd_detector,bench_decoder_latency_cycles,2
npd_detector,bench_latency_cycles,42
npd_detector,bench_stream_end_ns,25812.5
npd_detector,bench_stream_start_ns,10732.5
npd_detector,bench_throughput_mbps,1600
npd_detector,cell_area_um2,10471.9
npd_detector,core_area_um2,24835.3
npd_detector,die_area_um2,25540.1
npd_detector,excepted_endpoints,5277
npd_detector,exceptions,7
npd_detector,hold_slack_ns,0.008546
npd_detector,max_delays_ns,1.25
npd_detector,period_ns,1.25
npd_detector,power_mw,89.0228
npd_detector,setup_slack_ns,0.004335
npd_detector,synth_cells,74753
npd_detector,timed_endpoints,28529
npd_detector,wire_length_um,395913
npd_detector_eco,bench_decoder_latency_cycles,2
npd_detector_eco,bench_latency_cycles,42
npd_detector_eco,bench_stream_end_ns,25812.5
npd_detector_eco,bench_stream_start_ns,10732.5
npd_detector_eco,bench_throughput_mbps,1600
npd_detector_eco,cell_area_um2,10471.9
npd_detector_eco,core_area_um2,24835.3
npd_detector_eco,die_area_um2,25540.1
npd_detector_eco,eco_cells_changed,0
npd_detector_eco,excepted_endpoints,5277
npd_detector_eco,exceptions,7
npd_detector_eco,hold_slack_ns,0.008546
npd_detector_eco,max_delays_ns,1.25
npd_detector_eco,period_ns,1.25
npd_detector_eco,power_mw,89.0573
npd_detector_eco,setup_slack_ns,0.004335
npd_detector_eco,synth_cells,74753
npd_detector_eco,timed_endpoints,28529
npd_detector_eco,wire_length_um,398424
