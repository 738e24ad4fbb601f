name,figure,value
sfu,bench_instruction_cycles,10.667
sfu,bench_instruction_cycles_one_port,16
sfu,bench_result_latency,10
sfu,cell_area_um2,7198.83
sfu,core_area_um2,27010.3
sfu,die_area_um2,27739.3
sfu,excepted_endpoints,248
sfu,exceptions,10
sfu,hold_slack_ns,0.009248
sfu,max_delays_ns,1
sfu,period_ns,1.06667
sfu,power_mw,48.4484
sfu,setup_slack_ns,0.025225
sfu,synth_cells,44829
sfu,timed_endpoints,50617
sfu,wire_length_um,286107
sfu_1ghz,bench_instruction_cycles,10.667
sfu_1ghz,bench_instruction_cycles_one_port,16
sfu_1ghz,bench_result_latency,10
sfu_1ghz,cell_area_um2,7318.33
sfu_1ghz,core_area_um2,27010.3
sfu_1ghz,die_area_um2,27739.3
sfu_1ghz,excepted_endpoints,248
sfu_1ghz,exceptions,10
sfu_1ghz,hold_slack_ns,0.00957
sfu_1ghz,max_delays_ns,1
sfu_1ghz,period_ns,1
sfu_1ghz,power_mw,50.8195
sfu_1ghz,setup_slack_ns,0.016617
sfu_1ghz,synth_cells,45184
sfu_1ghz,timed_endpoints,50589
sfu_1ghz,wire_length_um,281491
sfu_1ghz_repair,bench_instruction_cycles,10.667
sfu_1ghz_repair,bench_instruction_cycles_one_port,16
sfu_1ghz_repair,bench_result_latency,10
sfu_1ghz_repair,cell_area_um2,7391.91
sfu_1ghz_repair,core_area_um2,27010.3
sfu_1ghz_repair,die_area_um2,27739.3
sfu_1ghz_repair,excepted_endpoints,248
sfu_1ghz_repair,exceptions,9
sfu_1ghz_repair,hold_slack_ns,0.009065
sfu_1ghz_repair,max_delays_ns,1
sfu_1ghz_repair,period_ns,1
sfu_1ghz_repair,power_mw,50.9361
sfu_1ghz_repair,setup_slack_ns,0.028519
sfu_1ghz_repair,synth_cells,45626
sfu_1ghz_repair,timed_endpoints,50612
sfu_1ghz_repair,wire_length_um,277120
sfu_compact,bench_instruction_cycles,10.667
sfu_compact,bench_instruction_cycles_one_port,16
sfu_compact,bench_result_latency,10
sfu_compact,cell_area_um2,7205.16
sfu_compact,core_area_um2,21446.8
sfu_compact,die_area_um2,22097.4
sfu_compact,excepted_endpoints,248
sfu_compact,exceptions,10
sfu_compact,hold_slack_ns,0.009705
sfu_compact,max_delays_ns,1
sfu_compact,period_ns,1.06667
sfu_compact,power_mw,48.1841
sfu_compact,setup_slack_ns,0.029156
sfu_compact,synth_cells,44717
sfu_compact,timed_endpoints,50721
sfu_compact,wire_length_um,281537
sfu_eco,bench_instruction_cycles,10.667
sfu_eco,bench_instruction_cycles_one_port,16
sfu_eco,bench_result_latency,10
sfu_eco,cell_area_um2,7200.93
sfu_eco,core_area_um2,27010.3
sfu_eco,die_area_um2,27739.3
sfu_eco,excepted_endpoints,248
sfu_eco,exceptions,10
sfu_eco,hold_slack_ns,0.009214
sfu_eco,max_delays_ns,1
sfu_eco,period_ns,1.06667
sfu_eco,power_mw,48.4499
sfu_eco,setup_slack_ns,0.025225
sfu_eco,synth_cells,45383
sfu_eco,timed_endpoints,49493
sfu_eco,wire_length_um,286193
sfu_eco_repair,bench_instruction_cycles,10.667
sfu_eco_repair,bench_instruction_cycles_one_port,16
sfu_eco_repair,bench_result_latency,10
sfu_eco_repair,cell_area_um2,7391.91
sfu_eco_repair,core_area_um2,27010.3
sfu_eco_repair,die_area_um2,27739.3
sfu_eco_repair,excepted_endpoints,248
sfu_eco_repair,exceptions,9
sfu_eco_repair,hold_slack_ns,0.009065
sfu_eco_repair,max_delays_ns,1
sfu_eco_repair,period_ns,1.06667
sfu_eco_repair,power_mw,49.0227
sfu_eco_repair,setup_slack_ns,0.03196
sfu_eco_repair,synth_cells,45626
sfu_eco_repair,timed_endpoints,50612
sfu_eco_repair,wire_length_um,277120
sfu_metal,bench_instruction_cycles,10.667
sfu_metal,bench_instruction_cycles_one_port,16
sfu_metal,bench_result_latency,10
sfu_metal,cell_area_um2,7381.18
sfu_metal,core_area_um2,21446.8
sfu_metal,die_area_um2,22097.4
sfu_metal,excepted_endpoints,248
sfu_metal,exceptions,10
sfu_metal,hold_slack_ns,0.0094
sfu_metal,max_delays_ns,1
sfu_metal,period_ns,1.06667
sfu_metal,power_mw,49.0129
sfu_metal,setup_slack_ns,0.018567
sfu_metal,synth_cells,46418
sfu_metal,timed_endpoints,51117
sfu_metal,wire_length_um,293274
sfu_repair,bench_instruction_cycles,10.667
sfu_repair,bench_instruction_cycles_one_port,16
sfu_repair,bench_result_latency,10
sfu_repair,cell_area_um2,7347.68
sfu_repair,core_area_um2,21446.8
sfu_repair,die_area_um2,22097.4
sfu_repair,excepted_endpoints,248
sfu_repair,exceptions,9
sfu_repair,hold_slack_ns,0.009075
sfu_repair,max_delays_ns,1
sfu_repair,period_ns,1.06667
sfu_repair,power_mw,48.9684
sfu_repair,setup_slack_ns,0.02554
sfu_repair,synth_cells,44869
sfu_repair,timed_endpoints,51180
sfu_repair,wire_length_um,292570
sfu_spares,bench_instruction_cycles,10.667
sfu_spares,bench_instruction_cycles_one_port,16
sfu_spares,bench_result_latency,10
sfu_spares,cell_area_um2,7381.18
sfu_spares,core_area_um2,21446.8
sfu_spares,die_area_um2,22097.4
sfu_spares,excepted_endpoints,248
sfu_spares,exceptions,10
sfu_spares,hold_slack_ns,0.009401
sfu_spares,max_delays_ns,1
sfu_spares,period_ns,1.06667
sfu_spares,power_mw,49.0126
sfu_spares,setup_slack_ns,0.018567
sfu_spares,synth_cells,44769
sfu_spares,timed_endpoints,51113
sfu_spares,wire_length_um,293271
