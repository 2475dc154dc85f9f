name,figure,value
rxfe,bench_afe_to_fft_cycles,16
rxfe,bench_cycles,24553
rxfe,bench_fft_samples_per_cycle,2
rxfe,bench_shortest_echo_samples,22
rxfe,cell_area_um2,669878
rxfe,core_area_um2,3.31002e+06
rxfe,die_area_um2,3.39096e+06
rxfe,die_aspect_ratio,1.49071
rxfe,excepted_endpoints,14558
rxfe,exceptions,32
rxfe,hold_slack_ns,0.077556
rxfe,max_delays_ns,9.4
rxfe,period_ns,9.435
rxfe,power_mw,80.8183
rxfe,setup_slack_ns,0.126522
rxfe,synth_cells,77306
rxfe,timed_endpoints,29493
rxfe,wire_length_um,2.27083e+06
rxfe-eco1,bench_afe_to_fft_cycles,16
rxfe-eco1,bench_cycles,24553
rxfe-eco1,bench_fft_samples_per_cycle,2
rxfe-eco1,bench_shortest_echo_samples,22
rxfe-eco1,cell_area_um2,670218
rxfe-eco1,core_area_um2,3.31002e+06
rxfe-eco1,die_area_um2,3.39096e+06
rxfe-eco1,die_aspect_ratio,1.49071
rxfe-eco1,excepted_endpoints,14698
rxfe-eco1,exceptions,32
rxfe-eco1,hold_slack_ns,0.076499
rxfe-eco1,max_delays_ns,9.4
rxfe-eco1,period_ns,9.435
rxfe-eco1,power_mw,80.8239
rxfe-eco1,setup_slack_ns,0.090193
rxfe-eco1,synth_cells,78103
rxfe-eco1,timed_endpoints,29493
rxfe-eco1,wire_length_um,2.27564e+06
rxfe-eco2,bench_afe_to_fft_cycles,16
rxfe-eco2,bench_cycles,24553
rxfe-eco2,bench_fft_samples_per_cycle,2
rxfe-eco2,bench_shortest_echo_samples,22
rxfe-eco2,cell_area_um2,670357
rxfe-eco2,core_area_um2,3.31002e+06
rxfe-eco2,die_area_um2,3.39096e+06
rxfe-eco2,die_aspect_ratio,1.49071
rxfe-eco2,excepted_endpoints,14698
rxfe-eco2,exceptions,32
rxfe-eco2,hold_slack_ns,0.0765
rxfe-eco2,max_delays_ns,9.4
rxfe-eco2,period_ns,9.435
rxfe-eco2,power_mw,80.8241
rxfe-eco2,setup_slack_ns,0.090173
rxfe-eco2,synth_cells,78258
rxfe-eco2,timed_endpoints,29493
rxfe-eco2,wire_length_um,2.27674e+06
rxfe4,bench_afe_to_fft_cycles,16
rxfe4,bench_cycles,24744
rxfe4,bench_fft_samples_per_cycle,2
rxfe4,bench_shortest_echo_samples,22
rxfe4,cell_area_um2,794840
rxfe4,core_area_um2,3.98119e+06
rxfe4,die_area_um2,4.06992e+06
rxfe4,die_aspect_ratio,1.49155
rxfe4,excepted_endpoints,16672
rxfe4,exceptions,32
rxfe4,hold_slack_ns,0.080021
rxfe4,max_delays_ns,9.4
rxfe4,period_ns,9.435
rxfe4,power_mw,99.354
rxfe4,setup_slack_ns,0.12968
rxfe4,synth_cells,91816
rxfe4,timed_endpoints,34605
rxfe4,wire_length_um,2.84433e+06
rxfe4-eco2,bench_afe_to_fft_cycles,16
rxfe4-eco2,bench_cycles,24744
rxfe4-eco2,bench_fft_samples_per_cycle,2
rxfe4-eco2,bench_shortest_echo_samples,22
rxfe4-eco2,cell_area_um2,794918
rxfe4-eco2,core_area_um2,3.98119e+06
rxfe4-eco2,die_area_um2,4.06992e+06
rxfe4-eco2,die_aspect_ratio,1.49155
rxfe4-eco2,excepted_endpoints,16672
rxfe4-eco2,exceptions,32
rxfe4-eco2,hold_slack_ns,0.080021
rxfe4-eco2,max_delays_ns,9.4
rxfe4-eco2,period_ns,9.435
rxfe4-eco2,power_mw,99.355
rxfe4-eco2,setup_slack_ns,0.12968
rxfe4-eco2,synth_cells,91240
rxfe4-eco2,timed_endpoints,34605
rxfe4-eco2,wire_length_um,2.84602e+06
rxfe4-lp,bench_afe_to_fft_cycles,16
rxfe4-lp,bench_cycles,24744
rxfe4-lp,bench_fft_samples_per_cycle,2
rxfe4-lp,bench_shortest_echo_samples,22
rxfe4-lp,cell_area_um2,783465
rxfe4-lp,core_area_um2,3.98119e+06
rxfe4-lp,die_area_um2,4.06992e+06
rxfe4-lp,die_aspect_ratio,1.49155
rxfe4-lp,excepted_endpoints,16804
rxfe4-lp,exceptions,32
rxfe4-lp,hold_slack_ns,0.099201
rxfe4-lp,max_delays_ns,9.4
rxfe4-lp,period_ns,9.435
rxfe4-lp,power_mw,93.7277
rxfe4-lp,setup_slack_ns,0.18027
rxfe4-lp,synth_cells,91188
rxfe4-lp,timed_endpoints,34673
rxfe4-lp,wire_length_um,2.88426e+06
rxfe4-lp-eco2,bench_afe_to_fft_cycles,16
rxfe4-lp-eco2,bench_cycles,24744
rxfe4-lp-eco2,bench_fft_samples_per_cycle,2
rxfe4-lp-eco2,bench_shortest_echo_samples,22
rxfe4-lp-eco2,cell_area_um2,783589
rxfe4-lp-eco2,core_area_um2,3.98119e+06
rxfe4-lp-eco2,die_area_um2,4.06992e+06
rxfe4-lp-eco2,die_aspect_ratio,1.49155
rxfe4-lp-eco2,excepted_endpoints,16804
rxfe4-lp-eco2,exceptions,32
rxfe4-lp-eco2,hold_slack_ns,0.099201
rxfe4-lp-eco2,max_delays_ns,9.4
rxfe4-lp-eco2,period_ns,9.435
rxfe4-lp-eco2,power_mw,93.7288
rxfe4-lp-eco2,setup_slack_ns,0.180269
rxfe4-lp-eco2,synth_cells,91834
rxfe4-lp-eco2,timed_endpoints,34673
rxfe4-lp-eco2,wire_length_um,2.88684e+06
