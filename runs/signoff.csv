name,figure,value
psd_engine,bench_drive_latency_cycles,3
psd_engine,bench_loop_cycles,16742
psd_engine,cell_area_um2,385097
psd_engine,core_area_um2,3.96276e+06
psd_engine,die_area_um2,4.06382e+06
psd_engine,excepted_endpoints,6
psd_engine,exceptions,5
psd_engine,hold_slack_ns,0.133836
psd_engine,max_delays_ns,6
psd_engine,period_ns,13.333
psd_engine,power_mw,71.5454
psd_engine,setup_slack_ns,1.42049
psd_engine,synth_cells,32261
psd_engine,timed_endpoints,34326
psd_engine,wire_length_um,2.35557e+06
psd_engine_revb,bench_drive_latency_cycles,3
psd_engine_revb,bench_loop_cycles,16742
psd_engine_revb,cell_area_um2,385607
psd_engine_revb,core_area_um2,3.96276e+06
psd_engine_revb,die_area_um2,4.06382e+06
psd_engine_revb,excepted_endpoints,6
psd_engine_revb,exceptions,5
psd_engine_revb,hold_slack_ns,0.133835
psd_engine_revb,max_delays_ns,6
psd_engine_revb,period_ns,13.333
psd_engine_revb,power_mw,71.5596
psd_engine_revb,setup_slack_ns,0.488897
psd_engine_revb,synth_cells,32517
psd_engine_revb,timed_endpoints,34340
psd_engine_revb,wire_length_um,2.36186e+06
psd_engine_revc,bench_drive_latency_cycles,3
psd_engine_revc,bench_loop_cycles,16742
psd_engine_revc,cell_area_um2,367564
psd_engine_revc,core_area_um2,3.96276e+06
psd_engine_revc,die_area_um2,4.06382e+06
psd_engine_revc,excepted_endpoints,4
psd_engine_revc,exceptions,5
psd_engine_revc,hold_slack_ns,0.033607
psd_engine_revc,max_delays_ns,6
psd_engine_revc,period_ns,13.333
psd_engine_revc,power_mw,36.8499
psd_engine_revc,setup_slack_ns,1.02351
psd_engine_revc,synth_cells,27325
psd_engine_revc,timed_endpoints,34833
psd_engine_revc,wire_length_um,2.25446e+06
psd_engine_revc1,bench_drive_latency_cycles,3
psd_engine_revc1,bench_loop_cycles,16742
psd_engine_revc1,cell_area_um2,367564
psd_engine_revc1,core_area_um2,3.96276e+06
psd_engine_revc1,die_area_um2,4.06382e+06
psd_engine_revc1,excepted_endpoints,4
psd_engine_revc1,exceptions,5
psd_engine_revc1,hold_slack_ns,0.037322
psd_engine_revc1,max_delays_ns,6
psd_engine_revc1,period_ns,13.333
psd_engine_revc1,power_mw,36.8683
psd_engine_revc1,setup_slack_ns,0.997013
psd_engine_revc1,synth_cells,27789
psd_engine_revc1,timed_endpoints,34833
psd_engine_revc1,wire_length_um,2.27293e+06
psd_engine_revd,bench_drive_latency_cycles,3
psd_engine_revd,bench_loop_cycles,16742
psd_engine_revd,cell_area_um2,386860
psd_engine_revd,core_area_um2,3.96276e+06
psd_engine_revd,die_area_um2,4.06382e+06
psd_engine_revd,excepted_endpoints,4
psd_engine_revd,exceptions,5
psd_engine_revd,hold_slack_ns,0.120654
psd_engine_revd,max_delays_ns,4.5
psd_engine_revd,period_ns,10
psd_engine_revd,power_mw,41.1669
psd_engine_revd,setup_slack_ns,0.906107
psd_engine_revd,synth_cells,32057
psd_engine_revd,timed_endpoints,35468
psd_engine_revd,wire_length_um,2.3456e+06
