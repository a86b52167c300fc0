name,figure,value
manatee_evb,bench_cycles_per_crossing,2
manatee_evb,bench_read_to_header_cycles,5
manatee_evb,bench_truncated_crossings,0
manatee_evb,cell_area_um2,1.17477e+06
manatee_evb,core_area_um2,6.10128e+06
manatee_evb,die_area_um2,6.23094e+06
manatee_evb,excepted_endpoints,9020
manatee_evb,exceptions,14
manatee_evb,hold_slack_ns,0.095493
manatee_evb,max_delays_ns,52.475
manatee_evb,multicycles,3
manatee_evb,period_ns,12.475
manatee_evb,power_mw,163.301
manatee_evb,setup_slack_ns,-0.735309
manatee_evb,synth_cells,57357
manatee_evb,timed_endpoints,60931
manatee_evb,wire_length_um,9.37217e+06
