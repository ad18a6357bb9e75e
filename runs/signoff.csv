name,figure,value
zeq,bench_chunk_cycles,7791
zeq,cell_area_um2,19178.9
zeq,core_area_um2,72291.1
zeq,die_area_um2,73992.7
zeq,excepted_endpoints,284
zeq,exceptions,29
zeq,hold_slack_ns,-0.005009
zeq,max_delays_ns,0.889
zeq,period_ns,0.889
zeq,power_mw,109.863
zeq,setup_slack_ns,-0.001926
zeq,slot_us,354.535
zeq,synth_cells,125122
zeq,timed_endpoints,77530
zeq,wire_length_um,1.80115e+06
