name,figure,value
fll_chip,bench_power_from_ns,644166
fll_chip,bench_power_to_ns,838205
fll_chip,bench_update_interval_cycles,550
fll_chip,bench_update_latency_cycles,628
fll_chip,cell_area_um2,769055
fll_chip,core_area_um2,3.47774e+06
fll_chip,die_area_um2,6.79364e+06
fll_chip,excepted_endpoints,19956
fll_chip,exceptions,11
fll_chip,hold_slack_ns,0.109831
fll_chip,max_delays_ns,47.519
fll_chip,period_ns,7.519
fll_chip,power_mw,165.02
fll_chip,setup_slack_ns,0.702079
fll_chip,synth_cells,37398
fll_chip,timed_endpoints,71346
fll_chip,wire_length_um,3.0708e+06
fll_chip64,bench_power_from_ns,851131
fll_chip64,bench_power_to_ns,1.11123e+06
fll_chip64,bench_update_interval_cycles,550
fll_chip64,bench_update_latency_cycles,628
fll_chip64,cell_area_um2,869210
fll_chip64,core_area_um2,3.95378e+06
fll_chip64,die_area_um2,7.47113e+06
fll_chip64,excepted_endpoints,21192
fll_chip64,exceptions,11
fll_chip64,hold_slack_ns,0.087345
fll_chip64,max_delays_ns,47.519
fll_chip64,period_ns,7.519
fll_chip64,power_mw,189.034
fll_chip64,setup_slack_ns,0.66987
fll_chip64,synth_cells,39358
fll_chip64,timed_endpoints,78398
fll_chip64,wire_length_um,3.37009e+06
fll_chip64_eco1,bench_power_from_ns,851131
fll_chip64_eco1,bench_power_to_ns,1.11123e+06
fll_chip64_eco1,bench_update_interval_cycles,550
fll_chip64_eco1,bench_update_latency_cycles,628
fll_chip64_eco1,cell_area_um2,869210
fll_chip64_eco1,core_area_um2,3.95378e+06
fll_chip64_eco1,die_area_um2,7.47113e+06
fll_chip64_eco1,excepted_endpoints,21200
fll_chip64_eco1,exceptions,11
fll_chip64_eco1,hold_slack_ns,0.087345
fll_chip64_eco1,max_delays_ns,47.519
fll_chip64_eco1,period_ns,7.519
fll_chip64_eco1,power_mw,189.049
fll_chip64_eco1,setup_slack_ns,0.66987
fll_chip64_eco1,synth_cells,39339
fll_chip64_eco1,timed_endpoints,78406
fll_chip64_eco1,wire_length_um,3.37136e+06
fll_chip64b,bench_power_from_ns,851131
fll_chip64b,bench_power_to_ns,1.11123e+06
fll_chip64b,bench_update_interval_cycles,550
fll_chip64b,bench_update_latency_cycles,628
fll_chip64b,cell_area_um2,869324
fll_chip64b,core_area_um2,3.95378e+06
fll_chip64b,die_area_um2,7.47113e+06
fll_chip64b,excepted_endpoints,21046
fll_chip64b,exceptions,10
fll_chip64b,hold_slack_ns,0.019122
fll_chip64b,max_delays_ns,52.879
fll_chip64b,period_ns,7.519
fll_chip64b,power_mw,189.079
fll_chip64b,setup_slack_ns,0.695709
fll_chip64b,synth_cells,39532
fll_chip64b,timed_endpoints,78556
fll_chip64b,wire_length_um,3.38828e+06
