name,figure,value
sbas_uplink,bench_loop_cycles,523
sbas_uplink,bench_uplink_latency_l1_cycles,11
sbas_uplink,bench_uplink_latency_l5_cycles,11
sbas_uplink,bench_uplink_samples_per_cycle,1
sbas_uplink,cell_area_um2,604986
sbas_uplink,core_area_um2,2.60054e+06
sbas_uplink,die_area_um2,2.65797e+06
sbas_uplink,excepted_endpoints,6558
sbas_uplink,exceptions,12
sbas_uplink,hold_slack_ns,0.136349
sbas_uplink,max_delays_ns,10
sbas_uplink,period_ns,12.218
sbas_uplink,power_mw,64.4952
sbas_uplink,setup_slack_ns,0.530748
sbas_uplink,synth_cells,40500
sbas_uplink,timed_endpoints,93818
sbas_uplink,uplink_latency_mismatch_cycles,0
sbas_uplink,wire_length_um,2.71584e+06
sbas_uplink_eco85,bench_loop_cycles,523
sbas_uplink_eco85,bench_uplink_latency_l1_cycles,11
sbas_uplink_eco85,bench_uplink_latency_l5_cycles,11
sbas_uplink_eco85,bench_uplink_samples_per_cycle,1
sbas_uplink_eco85,cell_area_um2,605404
sbas_uplink_eco85,core_area_um2,2.60054e+06
sbas_uplink_eco85,die_area_um2,2.65797e+06
sbas_uplink_eco85,eco_cell_changes,114
sbas_uplink_eco85,excepted_endpoints,6558
sbas_uplink_eco85,exceptions,12
sbas_uplink_eco85,hold_slack_ns,0.149945
sbas_uplink_eco85,max_delays_ns,10
sbas_uplink_eco85,period_ns,11.764
sbas_uplink_eco85,power_mw,66.2277
sbas_uplink_eco85,setup_slack_ns,0.135546
sbas_uplink_eco85,synth_cells,40500
sbas_uplink_eco85,timed_endpoints,93818
sbas_uplink_eco85,uplink_latency_mismatch_cycles,0
sbas_uplink_eco85,wire_length_um,2.71681e+06
sbas_uplink_eco85_r1p1,bench_loop_cycles,523
sbas_uplink_eco85_r1p1,bench_uplink_latency_l1_cycles,11
sbas_uplink_eco85_r1p1,bench_uplink_latency_l5_cycles,11
sbas_uplink_eco85_r1p1,bench_uplink_samples_per_cycle,1
sbas_uplink_eco85_r1p1,cell_area_um2,606044
sbas_uplink_eco85_r1p1,core_area_um2,2.60054e+06
sbas_uplink_eco85_r1p1,die_area_um2,2.65797e+06
sbas_uplink_eco85_r1p1,eco_cell_changes,304
sbas_uplink_eco85_r1p1,excepted_endpoints,17852
sbas_uplink_eco85_r1p1,exceptions,13
sbas_uplink_eco85_r1p1,hold_slack_ns,0.146123
sbas_uplink_eco85_r1p1,max_delays_ns,10
sbas_uplink_eco85_r1p1,period_ns,11.764
sbas_uplink_eco85_r1p1,power_mw,66.2413
sbas_uplink_eco85_r1p1,setup_slack_ns,0.136262
sbas_uplink_eco85_r1p1,synth_cells,40846
sbas_uplink_eco85_r1p1,timed_endpoints,105121
sbas_uplink_eco85_r1p1,uplink_latency_mismatch_cycles,0
sbas_uplink_eco85_r1p1,wire_length_um,2.73133e+06
sbas_uplink_eco85_r1p2,bench_loop_cycles,523
sbas_uplink_eco85_r1p2,bench_uplink_latency_l1_cycles,11
sbas_uplink_eco85_r1p2,bench_uplink_latency_l5_cycles,11
sbas_uplink_eco85_r1p2,bench_uplink_samples_per_cycle,1
sbas_uplink_eco85_r1p2,cell_area_um2,606958
sbas_uplink_eco85_r1p2,core_area_um2,2.60054e+06
sbas_uplink_eco85_r1p2,die_area_um2,2.65797e+06
sbas_uplink_eco85_r1p2,eco_cell_changes,179
sbas_uplink_eco85_r1p2,excepted_endpoints,17852
sbas_uplink_eco85_r1p2,exceptions,13
sbas_uplink_eco85_r1p2,hold_slack_ns,0.101279
sbas_uplink_eco85_r1p2,max_delays_ns,10
sbas_uplink_eco85_r1p2,period_ns,11.764
sbas_uplink_eco85_r1p2,power_mw,53.6815
sbas_uplink_eco85_r1p2,setup_slack_ns,0.133397
sbas_uplink_eco85_r1p2,synth_cells,40735
sbas_uplink_eco85_r1p2,timed_endpoints,104777
sbas_uplink_eco85_r1p2,uplink_latency_mismatch_cycles,0
sbas_uplink_eco85_r1p2,wire_length_um,2.74717e+06
sbas_uplink_eco85_r1p3,bench_loop_cycles,523
sbas_uplink_eco85_r1p3,bench_uplink_latency_l1_cycles,11
sbas_uplink_eco85_r1p3,bench_uplink_latency_l5_cycles,11
sbas_uplink_eco85_r1p3,bench_uplink_samples_per_cycle,1
sbas_uplink_eco85_r1p3,cell_area_um2,612081
sbas_uplink_eco85_r1p3,core_area_um2,2.60054e+06
sbas_uplink_eco85_r1p3,die_area_um2,2.65797e+06
sbas_uplink_eco85_r1p3,eco85_cumulative_cell_changes,1103
sbas_uplink_eco85_r1p3,eco_cell_changes,506
sbas_uplink_eco85_r1p3,excepted_endpoints,17852
sbas_uplink_eco85_r1p3,exceptions,13
sbas_uplink_eco85_r1p3,hold_slack_ns,0.101218
sbas_uplink_eco85_r1p3,max_delays_ns,10
sbas_uplink_eco85_r1p3,period_ns,11.764
sbas_uplink_eco85_r1p3,power_mw,53.6839
sbas_uplink_eco85_r1p3,setup_slack_ns,0.127553
sbas_uplink_eco85_r1p3,synth_cells,40735
sbas_uplink_eco85_r1p3,timed_endpoints,104777
sbas_uplink_eco85_r1p3,uplink_latency_mismatch_cycles,0
sbas_uplink_eco85_r1p3,wire_length_um,2.7505e+06
sbas_uplink_eco85_r1p4,bench_loop_cycles,523
sbas_uplink_eco85_r1p4,bench_uplink_latency_l1_cycles,11
sbas_uplink_eco85_r1p4,bench_uplink_latency_l5_cycles,11
sbas_uplink_eco85_r1p4,bench_uplink_samples_per_cycle,1
sbas_uplink_eco85_r1p4,cell_area_um2,612081
sbas_uplink_eco85_r1p4,core_area_um2,2.60054e+06
sbas_uplink_eco85_r1p4,die_area_um2,2.65797e+06
sbas_uplink_eco85_r1p4,eco85_cumulative_cell_changes,1103
sbas_uplink_eco85_r1p4,eco_cell_changes,0
sbas_uplink_eco85_r1p4,excepted_endpoints,17852
sbas_uplink_eco85_r1p4,exceptions,13
sbas_uplink_eco85_r1p4,hold_slack_ns,0.097762
sbas_uplink_eco85_r1p4,max_delays_ns,10
sbas_uplink_eco85_r1p4,period_ns,11.764
sbas_uplink_eco85_r1p4,power_mw,53.6989
sbas_uplink_eco85_r1p4,setup_slack_ns,0.115797
sbas_uplink_eco85_r1p4,synth_cells,40781
sbas_uplink_eco85_r1p4,timed_endpoints,104698
sbas_uplink_eco85_r1p4,uplink_latency_mismatch_cycles,0
sbas_uplink_eco85_r1p4,wire_length_um,2.75244e+06
sbas_uplink_eco85_r1p5,bench_loop_cycles,523
sbas_uplink_eco85_r1p5,bench_uplink_latency_l1_cycles,11
sbas_uplink_eco85_r1p5,bench_uplink_latency_l5_cycles,11
sbas_uplink_eco85_r1p5,bench_uplink_samples_per_cycle,1
sbas_uplink_eco85_r1p5,cell_area_um2,612081
sbas_uplink_eco85_r1p5,core_area_um2,2.60054e+06
sbas_uplink_eco85_r1p5,die_area_um2,2.65797e+06
sbas_uplink_eco85_r1p5,eco85_cumulative_cell_changes,1103
sbas_uplink_eco85_r1p5,eco_cell_changes,0
sbas_uplink_eco85_r1p5,excepted_endpoints,17859
sbas_uplink_eco85_r1p5,exceptions,13
sbas_uplink_eco85_r1p5,hold_slack_ns,0.095903
sbas_uplink_eco85_r1p5,max_delays_ns,10
sbas_uplink_eco85_r1p5,period_ns,11.764
sbas_uplink_eco85_r1p5,power_mw,53.7223
sbas_uplink_eco85_r1p5,setup_slack_ns,0.103648
sbas_uplink_eco85_r1p5,synth_cells,40727
sbas_uplink_eco85_r1p5,timed_endpoints,104748
sbas_uplink_eco85_r1p5,uplink_latency_mismatch_cycles,0
sbas_uplink_eco85_r1p5,wire_length_um,2.75547e+06
sbas_uplink_r1p1,bench_loop_cycles,523
sbas_uplink_r1p1,bench_uplink_latency_l1_cycles,11
sbas_uplink_r1p1,bench_uplink_latency_l5_cycles,11
sbas_uplink_r1p1,bench_uplink_samples_per_cycle,1
sbas_uplink_r1p1,cell_area_um2,605317
sbas_uplink_r1p1,core_area_um2,2.60054e+06
sbas_uplink_r1p1,die_area_um2,2.65797e+06
sbas_uplink_r1p1,eco_cell_changes,46
sbas_uplink_r1p1,excepted_endpoints,17852
sbas_uplink_r1p1,exceptions,13
sbas_uplink_r1p1,hold_slack_ns,0.137327
sbas_uplink_r1p1,max_delays_ns,10
sbas_uplink_r1p1,period_ns,12.218
sbas_uplink_r1p1,power_mw,64.5025
sbas_uplink_r1p1,setup_slack_ns,0.530667
sbas_uplink_r1p1,synth_cells,40517
sbas_uplink_r1p1,timed_endpoints,105121
sbas_uplink_r1p1,uplink_latency_mismatch_cycles,0
sbas_uplink_r1p1,wire_length_um,2.7236e+06
sbas_uplink_r1p2,bench_loop_cycles,523
sbas_uplink_r1p2,bench_uplink_latency_l1_cycles,11
sbas_uplink_r1p2,bench_uplink_latency_l5_cycles,11
sbas_uplink_r1p2,bench_uplink_samples_per_cycle,1
sbas_uplink_r1p2,cell_area_um2,606270
sbas_uplink_r1p2,core_area_um2,2.60054e+06
sbas_uplink_r1p2,die_area_um2,2.65797e+06
sbas_uplink_r1p2,eco_cell_changes,183
sbas_uplink_r1p2,excepted_endpoints,17852
sbas_uplink_r1p2,exceptions,13
sbas_uplink_r1p2,hold_slack_ns,0.100148
sbas_uplink_r1p2,max_delays_ns,10
sbas_uplink_r1p2,period_ns,12.218
sbas_uplink_r1p2,power_mw,52.41
sbas_uplink_r1p2,setup_slack_ns,0.52672
sbas_uplink_r1p2,synth_cells,40626
sbas_uplink_r1p2,timed_endpoints,104777
sbas_uplink_r1p2,uplink_latency_mismatch_cycles,0
sbas_uplink_r1p2,wire_length_um,2.73986e+06
sbas_uplink_r1p3,bench_loop_cycles,523
sbas_uplink_r1p3,bench_uplink_latency_l1_cycles,11
sbas_uplink_r1p3,bench_uplink_latency_l5_cycles,11
sbas_uplink_r1p3,bench_uplink_samples_per_cycle,1
sbas_uplink_r1p3,cell_area_um2,611393
sbas_uplink_r1p3,core_area_um2,2.60054e+06
sbas_uplink_r1p3,die_area_um2,2.65797e+06
sbas_uplink_r1p3,eco_cell_changes,506
sbas_uplink_r1p3,excepted_endpoints,17852
sbas_uplink_r1p3,exceptions,13
sbas_uplink_r1p3,hold_slack_ns,0.10005
sbas_uplink_r1p3,max_delays_ns,10
sbas_uplink_r1p3,period_ns,12.218
sbas_uplink_r1p3,power_mw,52.4125
sbas_uplink_r1p3,setup_slack_ns,0.521063
sbas_uplink_r1p3,synth_cells,40626
sbas_uplink_r1p3,timed_endpoints,104777
sbas_uplink_r1p3,uplink_latency_mismatch_cycles,0
sbas_uplink_r1p3,wire_length_um,2.74314e+06
sbas_uplink_r1p4,bench_loop_cycles,523
sbas_uplink_r1p4,bench_uplink_latency_l1_cycles,11
sbas_uplink_r1p4,bench_uplink_latency_l5_cycles,11
sbas_uplink_r1p4,bench_uplink_samples_per_cycle,1
sbas_uplink_r1p4,cell_area_um2,611393
sbas_uplink_r1p4,core_area_um2,2.60054e+06
sbas_uplink_r1p4,die_area_um2,2.65797e+06
sbas_uplink_r1p4,eco_cell_changes,0
sbas_uplink_r1p4,excepted_endpoints,17852
sbas_uplink_r1p4,exceptions,13
sbas_uplink_r1p4,hold_slack_ns,0.096309
sbas_uplink_r1p4,max_delays_ns,10
sbas_uplink_r1p4,period_ns,12.218
sbas_uplink_r1p4,power_mw,52.4267
sbas_uplink_r1p4,setup_slack_ns,0.509165
sbas_uplink_r1p4,synth_cells,40893
sbas_uplink_r1p4,timed_endpoints,104698
sbas_uplink_r1p4,uplink_latency_mismatch_cycles,0
sbas_uplink_r1p4,wire_length_um,2.74493e+06
sbas_uplink_r1p5,bench_loop_cycles,523
sbas_uplink_r1p5,bench_uplink_latency_l1_cycles,11
sbas_uplink_r1p5,bench_uplink_latency_l5_cycles,11
sbas_uplink_r1p5,bench_uplink_samples_per_cycle,1
sbas_uplink_r1p5,cell_area_um2,611393
sbas_uplink_r1p5,core_area_um2,2.60054e+06
sbas_uplink_r1p5,die_area_um2,2.65797e+06
sbas_uplink_r1p5,eco_cell_changes,0
sbas_uplink_r1p5,excepted_endpoints,17859
sbas_uplink_r1p5,exceptions,13
sbas_uplink_r1p5,hold_slack_ns,0.097199
sbas_uplink_r1p5,max_delays_ns,10
sbas_uplink_r1p5,period_ns,12.218
sbas_uplink_r1p5,power_mw,52.4492
sbas_uplink_r1p5,setup_slack_ns,0.463603
sbas_uplink_r1p5,synth_cells,40737
sbas_uplink_r1p5,timed_endpoints,104748
sbas_uplink_r1p5,uplink_latency_mismatch_cycles,0
sbas_uplink_r1p5,wire_length_um,2.74788e+06
