name,figure,value
lcf_fabric,bench_beat_rate,0.403
lcf_fabric,bench_burst_result_rate,4
lcf_fabric,bench_cycles,3022
lcf_fabric,bench_lone_lookup_rate,0.45
lcf_fabric,bench_lookup_rate,1
lcf_fabric,bench_request_latency,6
lcf_fabric,bench_result_latency,8
lcf_fabric,cell_area_um2,4754.36
lcf_fabric,core_area_um2,156486
lcf_fabric,die_area_um2,158304
lcf_fabric,excepted_endpoints,8
lcf_fabric,exceptions,8
lcf_fabric,hold_slack_ns,0.000946
lcf_fabric,max_delays_ns,11.111
lcf_fabric,period_ns,1.111
lcf_fabric,power_mw,307.799
lcf_fabric,setup_slack_ns,0.050409
lcf_fabric,synth_cells,18575
lcf_fabric,timed_endpoints,31226
lcf_fabric,wire_length_um,902695
lcf_fabric_1ghz,bench_beat_rate,0.403
lcf_fabric_1ghz,bench_burst_result_rate,4
lcf_fabric_1ghz,bench_cycles,3022
lcf_fabric_1ghz,bench_lone_lookup_rate,0.45
lcf_fabric_1ghz,bench_lookup_rate,1
lcf_fabric_1ghz,bench_request_latency,6
lcf_fabric_1ghz,bench_result_latency,8
lcf_fabric_1ghz,cell_area_um2,4731.11
lcf_fabric_1ghz,core_area_um2,141746
lcf_fabric_1ghz,die_area_um2,143477
lcf_fabric_1ghz,excepted_endpoints,8
lcf_fabric_1ghz,exceptions,8
lcf_fabric_1ghz,hold_slack_ns,0.004463
lcf_fabric_1ghz,max_delays_ns,11
lcf_fabric_1ghz,period_ns,1
lcf_fabric_1ghz,power_mw,330.536
lcf_fabric_1ghz,setup_slack_ns,0.020979
lcf_fabric_1ghz,synth_cells,18453
lcf_fabric_1ghz,timed_endpoints,31238
lcf_fabric_1ghz,wire_length_um,697130
lcf_fabric_1ghz_rev3,bench_beat_rate,0.403
lcf_fabric_1ghz_rev3,bench_burst_result_rate,4
lcf_fabric_1ghz_rev3,bench_cycles,3022
lcf_fabric_1ghz_rev3,bench_lone_lookup_rate,0.45
lcf_fabric_1ghz_rev3,bench_lookup_rate,1
lcf_fabric_1ghz_rev3,bench_request_latency,6
lcf_fabric_1ghz_rev3,bench_result_latency,8
lcf_fabric_1ghz_rev3,cell_area_um2,4809.24
lcf_fabric_1ghz_rev3,core_area_um2,141746
lcf_fabric_1ghz_rev3,die_area_um2,143477
lcf_fabric_1ghz_rev3,excepted_endpoints,8
lcf_fabric_1ghz_rev3,exceptions,8
lcf_fabric_1ghz_rev3,hold_slack_ns,0.007813
lcf_fabric_1ghz_rev3,max_delays_ns,11
lcf_fabric_1ghz_rev3,period_ns,1
lcf_fabric_1ghz_rev3,power_mw,330.642
lcf_fabric_1ghz_rev3,setup_slack_ns,0.010037
lcf_fabric_1ghz_rev3,synth_cells,18772
lcf_fabric_1ghz_rev3,timed_endpoints,31238
lcf_fabric_1ghz_rev3,wire_length_um,684298
lcf_fabric_1ghz_spare,bench_beat_rate,0.403
lcf_fabric_1ghz_spare,bench_burst_result_rate,4
lcf_fabric_1ghz_spare,bench_cycles,3022
lcf_fabric_1ghz_spare,bench_lone_lookup_rate,0.45
lcf_fabric_1ghz_spare,bench_lookup_rate,1
lcf_fabric_1ghz_spare,bench_request_latency,6
lcf_fabric_1ghz_spare,bench_result_latency,8
lcf_fabric_1ghz_spare,cell_area_um2,4809.24
lcf_fabric_1ghz_spare,core_area_um2,141746
lcf_fabric_1ghz_spare,die_area_um2,143477
lcf_fabric_1ghz_spare,excepted_endpoints,8
lcf_fabric_1ghz_spare,exceptions,8
lcf_fabric_1ghz_spare,hold_slack_ns,0.007813
lcf_fabric_1ghz_spare,max_delays_ns,11
lcf_fabric_1ghz_spare,period_ns,1
lcf_fabric_1ghz_spare,power_mw,330.642
lcf_fabric_1ghz_spare,setup_slack_ns,0.010037
lcf_fabric_1ghz_spare,synth_cells,18453
lcf_fabric_1ghz_spare,timed_endpoints,31238
lcf_fabric_1ghz_spare,wire_length_um,683829
lcf_fabric_compact,bench_beat_rate,0.403
lcf_fabric_compact,bench_burst_result_rate,4
lcf_fabric_compact,bench_cycles,3022
lcf_fabric_compact,bench_lone_lookup_rate,0.45
lcf_fabric_compact,bench_lookup_rate,1
lcf_fabric_compact,bench_request_latency,6
lcf_fabric_compact,bench_result_latency,8
lcf_fabric_compact,cell_area_um2,4804.91
lcf_fabric_compact,core_area_um2,141746
lcf_fabric_compact,die_area_um2,143477
lcf_fabric_compact,excepted_endpoints,8
lcf_fabric_compact,exceptions,8
lcf_fabric_compact,hold_slack_ns,0.005887
lcf_fabric_compact,max_delays_ns,11.111
lcf_fabric_compact,period_ns,1.111
lcf_fabric_compact,power_mw,307.841
lcf_fabric_compact,setup_slack_ns,0.053813
lcf_fabric_compact,synth_cells,18636
lcf_fabric_compact,timed_endpoints,31238
lcf_fabric_compact,wire_length_um,697539
lcf_fabric_rev2,bench_beat_rate,0.403
lcf_fabric_rev2,bench_burst_result_rate,4
lcf_fabric_rev2,bench_cycles,3022
lcf_fabric_rev2,bench_lone_lookup_rate,0.45
lcf_fabric_rev2,bench_lookup_rate,1
lcf_fabric_rev2,bench_request_latency,6
lcf_fabric_rev2,bench_result_latency,8
lcf_fabric_rev2,cell_area_um2,4756.78
lcf_fabric_rev2,core_area_um2,156486
lcf_fabric_rev2,die_area_um2,158304
lcf_fabric_rev2,excepted_endpoints,8
lcf_fabric_rev2,exceptions,8
lcf_fabric_rev2,hold_slack_ns,0.000524
lcf_fabric_rev2,max_delays_ns,11.111
lcf_fabric_rev2,period_ns,1.111
lcf_fabric_rev2,power_mw,307.804
lcf_fabric_rev2,setup_slack_ns,0.04993
lcf_fabric_rev2,synth_cells,18636
lcf_fabric_rev2,timed_endpoints,31238
lcf_fabric_rev2,wire_length_um,903349
lcf_slice,bench_beat_rate,0.5
lcf_slice,bench_burst_result_rate,4
lcf_slice,bench_lone_lookup_rate,0.424
lcf_slice,bench_lookup_rate,1
lcf_slice,bench_own_line_lookup_rate,1
lcf_slice,cell_area_um2,5186.24
lcf_slice,core_area_um2,12282.2
lcf_slice,die_area_um2,12282.2
lcf_slice,excepted_endpoints,0
lcf_slice,exceptions,2
lcf_slice,hold_slack_ns,0.004404
lcf_slice,period_ns,1.111
lcf_slice,power_mw,37.9082
lcf_slice,setup_slack_ns,0.065246
lcf_slice,synth_cells,24860
lcf_slice,timed_endpoints,34184
lcf_slice,wire_length_um,209637
lcf_slice_1ghz,bench_beat_rate,0.5
lcf_slice_1ghz,bench_burst_result_rate,4
lcf_slice_1ghz,bench_lone_lookup_rate,0.424
lcf_slice_1ghz,bench_lookup_rate,1
lcf_slice_1ghz,bench_own_line_lookup_rate,1
lcf_slice_1ghz,cell_area_um2,5151
lcf_slice_1ghz,core_area_um2,12282.2
lcf_slice_1ghz,die_area_um2,12282.2
lcf_slice_1ghz,excepted_endpoints,0
lcf_slice_1ghz,exceptions,2
lcf_slice_1ghz,hold_slack_ns,0.005845
lcf_slice_1ghz,period_ns,1
lcf_slice_1ghz,power_mw,40.683
lcf_slice_1ghz,setup_slack_ns,0.117842
lcf_slice_1ghz,synth_cells,24732
lcf_slice_1ghz,timed_endpoints,34184
lcf_slice_1ghz,wire_length_um,209455
lcf_slice_1ghz_spare,bench_beat_rate,0.5
lcf_slice_1ghz_spare,bench_burst_result_rate,4
lcf_slice_1ghz_spare,bench_lone_lookup_rate,0.424
lcf_slice_1ghz_spare,bench_lookup_rate,1
lcf_slice_1ghz_spare,bench_own_line_lookup_rate,1
lcf_slice_1ghz_spare,cell_area_um2,5130.56
lcf_slice_1ghz_spare,core_area_um2,12282.2
lcf_slice_1ghz_spare,die_area_um2,12282.2
lcf_slice_1ghz_spare,excepted_endpoints,0
lcf_slice_1ghz_spare,exceptions,2
lcf_slice_1ghz_spare,hold_slack_ns,0.005309
lcf_slice_1ghz_spare,period_ns,1
lcf_slice_1ghz_spare,power_mw,40.6858
lcf_slice_1ghz_spare,setup_slack_ns,0.046161
lcf_slice_1ghz_spare,synth_cells,24732
lcf_slice_1ghz_spare,timed_endpoints,34184
lcf_slice_1ghz_spare,wire_length_um,208667
