name,figure,value
gourami_hts,bench_cycles,5630
gourami_hts,bench_insert_interval_cycles,3.7
gourami_hts,bench_port_cycles_per_write,1
gourami_hts,bench_signal_latency_excess_cycles,10
gourami_hts,bench_storm_end_ns,1591.6
gourami_hts,bench_storm_start_ns,1226.6
gourami_hts,cell_area_um2,14834.6
gourami_hts,core_area_um2,36158.4
gourami_hts,die_area_um2,37035.5
gourami_hts,die_aspect,2
gourami_hts,excepted_endpoints,10960
gourami_hts,exceptions,31
gourami_hts,hold_slack_ns,0.011765
gourami_hts,max_delays_ns,11.25
gourami_hts,period_ns,1.25
gourami_hts,power_mw,56.0509
gourami_hts,setup_slack_ns,0.027038
gourami_hts,synth_cells,91684
gourami_hts,timed_endpoints,108910
gourami_hts,wire_length_um,697638
gourami_hts_938,bench_cycles,6178
gourami_hts_938,bench_insert_interval_cycles,3.67
gourami_hts_938,bench_port_cycles_per_write,1
gourami_hts_938,bench_signal_latency_excess_cycles,10
gourami_hts_938,bench_storm_end_ns,1399.1
gourami_hts_938,bench_storm_start_ns,1136.6
gourami_hts_938,cell_area_um2,15102.4
gourami_hts_938,core_area_um2,36158.4
gourami_hts_938,die_area_um2,37035.5
gourami_hts_938,die_aspect,2
gourami_hts_938,excepted_endpoints,10960
gourami_hts_938,exceptions,31
gourami_hts_938,hold_slack_ns,0.01138
gourami_hts_938,max_delays_ns,11.0667
gourami_hts_938,period_ns,1.0667
gourami_hts_938,power_mw,65.4952
gourami_hts_938,setup_slack_ns,0.014711
gourami_hts_938,synth_cells,93138
gourami_hts_938,timed_endpoints,108910
gourami_hts_938,wire_length_um,703136
