name,figure,value
tenc,bench_cycles,165888
tenc,bench_pixels_per_cycle,4
tenc,bench_stripe_command_latency,10
tenc,cell_area_um2,6444.2
tenc,core_area_um2,63713.4
tenc,die_area_um2,65913.7
tenc,excepted_endpoints,8
tenc,exceptions,6
tenc,hold_slack_ns,0.00119
tenc,max_delays_ns,0.943
tenc,period_ns,0.943
tenc,power_mw,70.7786
tenc,setup_slack_ns,-0.025593
tenc,synth_cells,34089
tenc,timed_endpoints,33450
tenc,wire_length_um,466533
