name,figure,value
am_engine,bench_fit_cycles,6
am_engine,bench_hit_cycles,12.981
am_engine,cell_area_um2,10528
am_engine,core_area_um2,368067
am_engine,die_area_um2,368067
am_engine,excepted_endpoints,428
am_engine,exceptions,18
am_engine,hold_slack_ns,0.012049
am_engine,max_delays_ns,0.7407
am_engine,multicycles,3
am_engine,period_ns,0.7407
am_engine,power_mw,307.122
am_engine,setup_slack_ns,0.003141
am_engine,synth_cells,45352
am_engine,timed_endpoints,64044
am_engine,wire_length_um,686333
am_tile,bench_bitmap_updates,4
am_tile,cell_area_um2,5589.75
am_tile,core_area_um2,34936
am_tile,die_area_um2,34936
am_tile,excepted_endpoints,2560
am_tile,exceptions,4
am_tile,hold_slack_ns,0.013153
am_tile,multicycles,3
am_tile,period_ns,0.7407
am_tile,power_mw,32.965
am_tile,setup_slack_ns,0.025914
am_tile,synth_cells,30034
am_tile,timed_endpoints,36803
am_tile,wire_length_um,331356
