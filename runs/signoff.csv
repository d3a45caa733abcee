name,figure,value
vxu,bench_cycles,39531
vxu,bench_issue_to_write_cycles,8
vxu,bench_passthrough_cycles,3
vxu,bench_passthrough_write_cycles,3
vxu,bench_shared_pair_step_cycles,128
vxu,bench_step_cycles,64
vxu,bench_workload_end_ns,35206
vxu,bench_workload_start_ns,12786
vxu,cell_area_um2,8197.77
vxu,core_area_um2,34488.1
vxu,die_area_um2,34488.1
vxu,excepted_endpoints,736
vxu,exceptions,10
vxu,hold_slack_ns,0.008973
vxu,max_delays_ns,0.9375
vxu,period_ns,0.9375
vxu,power_mw,86.311
vxu,setup_slack_ns,0.062349
vxu,synth_cells,42212
vxu,timed_endpoints,45316
vxu,wire_length_um,498886
vxu_1g2,bench_cycles,44691
vxu_1g2,bench_halt_mode_step_cycles,72
vxu_1g2,bench_issue_to_write_cycles,8
vxu_1g2,bench_passthrough_cycles,3
vxu_1g2,bench_passthrough_write_cycles,3
vxu_1g2,bench_shared_pair_step_cycles,128
vxu_1g2,bench_step_cycles,64
vxu_1g2,bench_workload_end_ns,32176
vxu_1g2,bench_workload_start_ns,12066
vxu_1g2,cell_area_um2,8244.58
vxu_1g2,core_area_um2,34488.1
vxu_1g2,die_area_um2,34488.1
vxu_1g2,excepted_endpoints,736
vxu_1g2,exceptions,10
vxu_1g2,hold_slack_ns,0.012292
vxu_1g2,max_delays_ns,0.833333
vxu_1g2,period_ns,0.833333
vxu_1g2,power_mw,97.1919
vxu_1g2,setup_slack_ns,0.053989
vxu_1g2,synth_cells,42415
vxu_1g2,timed_endpoints,45328
vxu_1g2,wire_length_um,499461
vxu_1g2_chain,bench_chain_passthrough_cycles,6
vxu_1g2_chain,bench_chain_passthrough_write_cycles,6
vxu_1g2_chain,bench_cycles,10464
vxu_1g2_chain,bench_shared_pair_step_cycles,128
vxu_1g2_chain,bench_step_cycles,64
vxu_1g2_chain,cell_area_um2,55.0978
vxu_1g2_chain,core_area_um2,78382.1
vxu_1g2_chain,die_area_um2,78382.1
vxu_1g2_chain,excepted_endpoints,0
vxu_1g2_chain,exceptions,2
vxu_1g2_chain,hold_slack_ns,-0.22954
vxu_1g2_chain,period_ns,0.833333
vxu_1g2_chain,power_mw,194.522
vxu_1g2_chain,setup_slack_ns,-0.213962
vxu_1g2_chain,synth_cells,0
vxu_1g2_chain,timed_endpoints,1784
vxu_1g2_chain,wire_length_um,15307.6
vxu_chain,bench_chain_passthrough_cycles,6
vxu_chain,bench_chain_passthrough_write_cycles,6
vxu_chain,bench_cycles,9931
vxu_chain,bench_shared_pair_step_cycles,128
vxu_chain,bench_step_cycles,64
vxu_chain,cell_area_um2,55.127
vxu_chain,core_area_um2,78382.1
vxu_chain,die_area_um2,78382.1
vxu_chain,excepted_endpoints,0
vxu_chain,exceptions,2
vxu_chain,hold_slack_ns,-0.23228
vxu_chain,period_ns,0.9375
vxu_chain,power_mw,172.753
vxu_chain,setup_slack_ns,-0.168372
vxu_chain,synth_cells,0
vxu_chain,timed_endpoints,1784
vxu_chain,wire_length_um,15305.5
vxu_compact,bench_cycles,43380
vxu_compact,bench_halt_mode_step_cycles,72
vxu_compact,bench_issue_to_write_cycles,8
vxu_compact,bench_passthrough_cycles,3
vxu_compact,bench_passthrough_write_cycles,3
vxu_compact,bench_shared_pair_step_cycles,128
vxu_compact,bench_step_cycles,64
vxu_compact,bench_workload_end_ns,35206
vxu_compact,bench_workload_start_ns,12786
vxu_compact,cell_area_um2,8268.65
vxu_compact,core_area_um2,29561.2
vxu_compact,die_area_um2,29561.2
vxu_compact,excepted_endpoints,736
vxu_compact,exceptions,10
vxu_compact,hold_slack_ns,0.013084
vxu_compact,max_delays_ns,0.9375
vxu_compact,period_ns,0.9375
vxu_compact,power_mw,86.436
vxu_compact,setup_slack_ns,0.066175
vxu_compact,synth_cells,42407
vxu_compact,timed_endpoints,45328
vxu_compact,wire_length_um,491612
vxu_compact_chain,bench_chain_passthrough_cycles,6
vxu_compact_chain,bench_chain_passthrough_write_cycles,6
vxu_compact_chain,bench_cycles,9931
vxu_compact_chain,bench_shared_pair_step_cycles,128
vxu_compact_chain,bench_step_cycles,64
vxu_compact_chain,cell_area_um2,54.9083
vxu_compact_chain,core_area_um2,67931.1
vxu_compact_chain,die_area_um2,67931.1
vxu_compact_chain,excepted_endpoints,0
vxu_compact_chain,exceptions,2
vxu_compact_chain,hold_slack_ns,-0.192942
vxu_compact_chain,period_ns,0.9375
vxu_compact_chain,power_mw,173.013
vxu_compact_chain,setup_slack_ns,-0.175024
vxu_compact_chain,synth_cells,0
vxu_compact_chain,timed_endpoints,1784
vxu_compact_chain,wire_length_um,33820.7
vxu_halt,bench_cycles,43380
vxu_halt,bench_halt_mode_step_cycles,72
vxu_halt,bench_issue_to_write_cycles,8
vxu_halt,bench_passthrough_cycles,3
vxu_halt,bench_passthrough_write_cycles,3
vxu_halt,bench_shared_pair_step_cycles,128
vxu_halt,bench_step_cycles,64
vxu_halt,bench_workload_end_ns,35206
vxu_halt,bench_workload_start_ns,12786
vxu_halt,cell_area_um2,8294.3
vxu_halt,core_area_um2,34488.1
vxu_halt,die_area_um2,34488.1
vxu_halt,excepted_endpoints,736
vxu_halt,exceptions,10
vxu_halt,hold_slack_ns,0.008306
vxu_halt,max_delays_ns,0.9375
vxu_halt,period_ns,0.9375
vxu_halt,power_mw,86.4835
vxu_halt,setup_slack_ns,0.080636
vxu_halt,synth_cells,42407
vxu_halt,timed_endpoints,45328
vxu_halt,wire_length_um,499567
vxu_halt_chain,bench_chain_passthrough_cycles,6
vxu_halt_chain,bench_chain_passthrough_write_cycles,6
vxu_halt_chain,bench_cycles,9931
vxu_halt_chain,bench_shared_pair_step_cycles,128
vxu_halt_chain,bench_step_cycles,64
vxu_halt_chain,cell_area_um2,54.9666
vxu_halt_chain,core_area_um2,78382.1
vxu_halt_chain,die_area_um2,78382.1
vxu_halt_chain,excepted_endpoints,0
vxu_halt_chain,exceptions,2
vxu_halt_chain,hold_slack_ns,-0.23121
vxu_halt_chain,period_ns,0.9375
vxu_halt_chain,power_mw,173.098
vxu_halt_chain,setup_slack_ns,-0.158912
vxu_halt_chain,synth_cells,0
vxu_halt_chain,timed_endpoints,1784
vxu_halt_chain,wire_length_um,15308.2
