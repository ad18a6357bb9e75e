name,figure,value
zeq,bench_chunk_cycles,8321
zeq,cell_area_um2,19919.3
zeq,core_area_um2,72291.1
zeq,die_area_um2,73992.7
zeq,excepted_endpoints,272
zeq,exceptions,29
zeq,hold_slack_ns,-0.010318
zeq,max_delays_ns,0.889
zeq,period_ns,0.889
zeq,setup_slack_ns,-0.010727
zeq,slot_us,378.653
zeq,synth_cells,137134
zeq,timed_endpoints,77274
zeq,wire_length_um,1.67436e+06
