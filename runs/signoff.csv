name,figure,value
hawkbit_pqe,bench_lanes,2
hawkbit_pqe,bench_pixels_per_kcycle,1997
hawkbit_pqe,bench_score_latency,45
hawkbit_pqe,bench_stream_from_ns,155
hawkbit_pqe,bench_stream_to_ns,197493
hawkbit_pqe,cell_area_um2,12635.6
hawkbit_pqe,core_area_um2,32895.5
hawkbit_pqe,die_area_um2,33732.4
hawkbit_pqe,excepted_endpoints,3548
hawkbit_pqe,exceptions,16
hawkbit_pqe,hold_slack_ns,0.003899
hawkbit_pqe,max_delays_ns,0.943
hawkbit_pqe,period_ns,0.943
hawkbit_pqe,pixel_rate_per_lane,998.5
hawkbit_pqe,power_mw,146.713
hawkbit_pqe,setup_slack_ns,0.003711
hawkbit_pqe,synth_cells,91526
hawkbit_pqe,timed_endpoints,50086
hawkbit_pqe,wire_length_um,506626
hawkbit_pqe_eco-release_1_2,bench_lanes,2
hawkbit_pqe_eco-release_1_2,bench_pixels_per_kcycle,1997
hawkbit_pqe_eco-release_1_2,bench_score_latency,45
hawkbit_pqe_eco-release_1_2,bench_stream_from_ns,155
hawkbit_pqe_eco-release_1_2,bench_stream_to_ns,197493
hawkbit_pqe_eco-release_1_2,cell_area_um2,12609.6
hawkbit_pqe_eco-release_1_2,core_area_um2,32895.5
hawkbit_pqe_eco-release_1_2,die_area_um2,33732.4
hawkbit_pqe_eco-release_1_2,excepted_endpoints,3546
hawkbit_pqe_eco-release_1_2,exceptions,16
hawkbit_pqe_eco-release_1_2,hold_slack_ns,0.006421
hawkbit_pqe_eco-release_1_2,max_delays_ns,0.943
hawkbit_pqe_eco-release_1_2,period_ns,0.943
hawkbit_pqe_eco-release_1_2,pixel_rate_per_lane,998.5
hawkbit_pqe_eco-release_1_2,power_mw,146.075
hawkbit_pqe_eco-release_1_2,setup_slack_ns,0.005723
hawkbit_pqe_eco-release_1_2,synth_cells,91515
hawkbit_pqe_eco-release_1_2,timed_endpoints,50074
hawkbit_pqe_eco-release_1_2,wire_length_um,519241
