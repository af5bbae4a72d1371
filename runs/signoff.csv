name,figure,value
srch_slice,bench_pass_cycles,544
srch_slice,bench_sweep_cycles,46908
srch_slice,cell_area_um2,495255
srch_slice,core_area_um2,1.89426e+06
srch_slice,die_area_um2,1.93156e+06
srch_slice,excepted_endpoints,13724
srch_slice,exceptions,10
srch_slice,hold_slack_ns,0.075755
srch_slice,max_delays_ns,19.3908
srch_slice,period_ns,8.477
srch_slice,power_mw,32.5048
srch_slice,setup_slack_ns,0.32673
srch_slice,synth_cells,24844
srch_slice,timed_endpoints,43784
srch_slice,wire_length_um,1.50022e+06
srch_top,bench_pass_cycles,544
srch_top,bench_sweep_cycles,46908
srch_top,cell_area_um2,1.00322e+06
srch_top,core_area_um2,9.42947e+06
srch_top,die_area_um2,9.697e+06
srch_top,excepted_endpoints,32840
srch_top,exceptions,20
srch_top,hold_slack_ns,0.019733
srch_top,max_delays_ns,45.431
srch_top,period_ns,8.477
srch_top,power_mw,158.734
srch_top,setup_slack_ns,0.101722
srch_top,synth_cells,32628
srch_top,timed_endpoints,104563
srch_top,wire_length_um,4.23916e+06
srch_top_eco,bench_pass_cycles,544
srch_top_eco,bench_sweep_cycles,46912
srch_top_eco,cell_area_um2,1.0018e+06
srch_top_eco,core_area_um2,9.42947e+06
srch_top_eco,die_area_um2,9.697e+06
srch_top_eco,excepted_endpoints,32912
srch_top_eco,exceptions,24
srch_top_eco,hold_slack_ns,0.020993
srch_top_eco,max_delays_ns,45.431
srch_top_eco,period_ns,8.477
srch_top_eco,power_mw,158.147
srch_top_eco,setup_slack_ns,0.134154
srch_top_eco,synth_cells,32661
srch_top_eco,timed_endpoints,104485
srch_top_eco,wire_length_um,4.19285e+06
