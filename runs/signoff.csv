name,figure,value
sfu,bench_instruction_cycles,16
sfu,bench_result_latency,9
sfu,cell_area_um2,4648.44
sfu,core_area_um2,17947.9
sfu,die_area_um2,18543
sfu,excepted_endpoints,216
sfu,exceptions,10
sfu,hold_slack_ns,0.009826
sfu,max_delays_ns,1
sfu,period_ns,1.06667
sfu,power_mw,32.7749
sfu,setup_slack_ns,0.015492
sfu,synth_cells,30046
sfu,timed_endpoints,32525
sfu,wire_length_um,155081
