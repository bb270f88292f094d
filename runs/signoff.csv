name,figure,value
crookston_iq-func,bench_chain_interval,1
crookston_iq-func,bench_cycles,3188
crookston_iq-func,bench_issue_rate,4
crookston_iq-func,bench_load_mix_issue_rate,4
crookston_iq-func,bench_ready_issue_cycles,4
crookston_iq-func,bench_workload_end_ns,3459.4
crookston_iq-func,bench_workload_start_ns,123.4
crookston_iq-func,cell_area_um2,3716.37
crookston_iq-func,core_area_um2,107083
crookston_iq-func,die_area_um2,107871
crookston_iq-func,excepted_endpoints,23640
crookston_iq-func,exceptions,21
crookston_iq-func,hold_slack_ns,-0.059624
crookston_iq-func,max_delays_ns,15.111
crookston_iq-func,period_ns,1.111
crookston_iq-func,power_mw,113.773
crookston_iq-func,setup_slack_ns,-1.05222
crookston_iq-func,synth_cells,16428
crookston_iq-func,timed_endpoints,37967
crookston_iq-func,wire_length_um,594013
crookston_iq-shift,bench_chain_interval,1
crookston_iq-shift,bench_cycles,3188
crookston_iq-shift,bench_issue_rate,4
crookston_iq-shift,bench_load_mix_issue_rate,4
crookston_iq-shift,bench_ready_issue_cycles,4
crookston_iq-shift,bench_workload_end_ns,3459.4
crookston_iq-shift,bench_workload_start_ns,123.4
crookston_iq-shift,cell_area_um2,3716.37
crookston_iq-shift,core_area_um2,107083
crookston_iq-shift,die_area_um2,107871
crookston_iq-shift,excepted_endpoints,23640
crookston_iq-shift,exceptions,21
crookston_iq-shift,hold_slack_ns,-0.059624
crookston_iq-shift,max_delays_ns,15.111
crookston_iq-shift,period_ns,1.111
crookston_iq-shift,power_mw,89.0026
crookston_iq-shift,setup_slack_ns,-1.05222
crookston_iq-shift,synth_cells,16428
crookston_iq-shift,timed_endpoints,37967
crookston_iq-shift,wire_length_um,594013
iq_tile-func,bench_chain_interval,1
iq_tile-func,bench_cycles,3188
iq_tile-func,bench_issue_rate,4
iq_tile-func,bench_load_mix_issue_rate,4
iq_tile-func,bench_ready_issue_cycles,4
iq_tile-func,bench_workload_end_ns,3459.4
iq_tile-func,bench_workload_start_ns,123.4
iq_tile-func,cell_area_um2,5668.25
iq_tile-func,core_area_um2,9032.6
iq_tile-func,die_area_um2,9239.05
iq_tile-func,excepted_endpoints,17256
iq_tile-func,exceptions,6
iq_tile-func,hold_slack_ns,0.005972
iq_tile-func,max_delays_ns,9.606
iq_tile-func,period_ns,1.111
iq_tile-func,power_mw,12.2583
iq_tile-func,setup_slack_ns,-0.396269
iq_tile-func,synth_cells,34524
iq_tile-func,timed_endpoints,19744
iq_tile-func,wire_length_um,455173
iq_tile-shift,bench_chain_interval,1
iq_tile-shift,bench_cycles,3188
iq_tile-shift,bench_issue_rate,4
iq_tile-shift,bench_load_mix_issue_rate,4
iq_tile-shift,bench_ready_issue_cycles,4
iq_tile-shift,bench_workload_end_ns,3459.4
iq_tile-shift,bench_workload_start_ns,123.4
iq_tile-shift,cell_area_um2,5668.25
iq_tile-shift,core_area_um2,9032.6
iq_tile-shift,die_area_um2,9239.05
iq_tile-shift,excepted_endpoints,17256
iq_tile-shift,exceptions,6
iq_tile-shift,hold_slack_ns,0.005972
iq_tile-shift,max_delays_ns,9.606
iq_tile-shift,period_ns,1.111
iq_tile-shift,power_mw,9.80772
iq_tile-shift,setup_slack_ns,-0.396269
iq_tile-shift,synth_cells,34524
iq_tile-shift,timed_endpoints,19744
iq_tile-shift,wire_length_um,455173
