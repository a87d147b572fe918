name,figure,value
tfu_bank,bench_cycles,52279
tfu_bank,cell_area_um2,4383.42
tfu_bank,core_area_um2,13652.1
tfu_bank,die_area_um2,14375.3
tfu_bank,excepted_endpoints,0
tfu_bank,exceptions,3
tfu_bank,hold_slack_ns,0.002148
tfu_bank,period_ns,0.937
tfu_bank,power_mw,25.7536
tfu_bank,setup_slack_ns,0.003049
tfu_bank,synth_cells,25716
tfu_bank,timed_endpoints,29273
tfu_bank,wire_length_um,209475
tfu_top-reva,bench_cycles,20060
tfu_top-reva,bench_hit_latency_cycles,16
tfu_top-reva,bench_hit_samples_per_cycle,2
tfu_top-reva,cell_area_um2,5949.76
tfu_top-reva,core_area_um2,101113
tfu_top-reva,die_area_um2,103912
tfu_top-reva,excepted_endpoints,896
tfu_top-reva,exceptions,37
tfu_top-reva,hold_slack_ns,0.000354
tfu_top-reva,max_delays_ns,13.437
tfu_top-reva,multicycles,3
tfu_top-reva,period_ns,0.937
tfu_top-reva,power_mw,125.526
tfu_top-reva,setup_slack_ns,0.005102
tfu_top-reva,synth_cells,30139
tfu_top-reva,timed_endpoints,44077
tfu_top-reva,wire_length_um,551164
tfu_top-revb,bench_cycles,20060
tfu_top-revb,bench_hit_latency_cycles,16
tfu_top-revb,bench_hit_samples_per_cycle,2
tfu_top-revb,cell_area_um2,5953.55
tfu_top-revb,core_area_um2,101113
tfu_top-revb,die_area_um2,103912
tfu_top-revb,eco_cells_added_or_moved,36
tfu_top-revb,excepted_endpoints,896
tfu_top-revb,exceptions,37
tfu_top-revb,hold_slack_ns,-0.000621
tfu_top-revb,max_delays_ns,13.437
tfu_top-revb,multicycles,3
tfu_top-revb,period_ns,0.937
tfu_top-revb,power_mw,125.534
tfu_top-revb,setup_slack_ns,0.005161
tfu_top-revb,synth_cells,30350
tfu_top-revb,timed_endpoints,44087
tfu_top-revb,wire_length_um,552524
