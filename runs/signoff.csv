name,figure,value
am_tile,bench_bitmap_updates,4
am_tile,cell_area_um2,6435.99
am_tile,core_area_um2,30964.7
am_tile,die_area_um2,30964.7
am_tile,excepted_endpoints,2560
am_tile,exceptions,4
am_tile,hold_slack_ns,0.003961
am_tile,multicycles,3
am_tile,period_ns,0.7407
am_tile,power_mw,108.602
am_tile,setup_slack_ns,0.045198
am_tile,synth_cells,34148
am_tile,timed_endpoints,35672
am_tile,wire_length_um,358800
