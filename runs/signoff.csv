name,figure,value
phlox_iq,bench_cycles,1687
phlox_iq,bench_uops_per_cycle,6
phlox_iq,bench_virus_end_ns,190
phlox_iq,bench_virus_start_ns,134
phlox_iq,cell_area_um2,13550.4
phlox_iq,core_area_um2,24748.1
phlox_iq,die_area_um2,25474.8
phlox_iq,excepted_endpoints,2637
phlox_iq,exceptions,21
phlox_iq,hold_slack_ns,0.009867
phlox_iq,max_delays_ns,5.847
phlox_iq,period_ns,0.847
phlox_iq,power_mw,144.997
phlox_iq,setup_slack_ns,0.021592
phlox_iq,synth_cells,80829
phlox_iq,timed_endpoints,51642
phlox_iq,wire_length_um,836062
phlox_iq_1g25,bench_cycles,1693
phlox_iq_1g25,bench_uops_per_cycle,6
phlox_iq_1g25,bench_virus_end_ns,185
phlox_iq_1g25,bench_virus_start_ns,131
phlox_iq_1g25,cell_area_um2,13571.7
phlox_iq_1g25,core_area_um2,24748.1
phlox_iq_1g25,die_area_um2,25474.8
phlox_iq_1g25,excepted_endpoints,2649
phlox_iq_1g25,exceptions,21
phlox_iq_1g25,hold_slack_ns,0.009202
phlox_iq_1g25,max_delays_ns,5.8
phlox_iq_1g25,period_ns,0.8
phlox_iq_1g25,power_mw,152.621
phlox_iq_1g25,setup_slack_ns,0.026765
phlox_iq_1g25,synth_cells,80480
phlox_iq_1g25,timed_endpoints,51722
phlox_iq_1g25,wire_length_um,835713
phlox_iq_e24,bench_cycles,1711
phlox_iq_e24,bench_uops_per_cycle,6
phlox_iq_e24,bench_virus_end_ns,211
phlox_iq_e24,bench_virus_start_ns,141
phlox_iq_e24,cell_area_um2,15860.2
phlox_iq_e24,core_area_um2,28483.5
phlox_iq_e24,die_area_um2,29262.6
phlox_iq_e24,excepted_endpoints,2644
phlox_iq_e24,exceptions,21
phlox_iq_e24,hold_slack_ns,0.011243
phlox_iq_e24,max_delays_ns,5.847
phlox_iq_e24,period_ns,0.847
phlox_iq_e24,power_mw,151.934
phlox_iq_e24,setup_slack_ns,0.044568
phlox_iq_e24,synth_cells,93585
phlox_iq_e24,timed_endpoints,60402
phlox_iq_e24,wire_length_um,970566
phlox_iq_throttle,bench_cycles,1687
phlox_iq_throttle,bench_uops_per_cycle,6
phlox_iq_throttle,bench_virus_end_ns,190
phlox_iq_throttle,bench_virus_start_ns,134
phlox_iq_throttle,cell_area_um2,13568.7
phlox_iq_throttle,core_area_um2,24748.1
phlox_iq_throttle,die_area_um2,25474.8
phlox_iq_throttle,excepted_endpoints,2649
phlox_iq_throttle,exceptions,21
phlox_iq_throttle,hold_slack_ns,0.00968
phlox_iq_throttle,max_delays_ns,5.847
phlox_iq_throttle,period_ns,0.847
phlox_iq_throttle,power_mw,145.06
phlox_iq_throttle,setup_slack_ns,0.023771
phlox_iq_throttle,synth_cells,80456
phlox_iq_throttle,timed_endpoints,51722
phlox_iq_throttle,wire_length_um,839791
