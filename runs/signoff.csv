name,figure,value
dolina_rfl,bench_out_beats_per_kcycle,804
dolina_rfl,cell_area_um2,11915.2
dolina_rfl,core_area_um2,37958.7
dolina_rfl,die_area_um2,39684.5
dolina_rfl,excepted_endpoints,3672
dolina_rfl,exceptions,25
dolina_rfl,hold_slack_ns,0.007693
dolina_rfl,max_delays_ns,1.111
dolina_rfl,period_ns,1.111
dolina_rfl,power_mw,92.5013
dolina_rfl,setup_slack_ns,0.002289
dolina_rfl,synth_cells,63776
dolina_rfl,timed_endpoints,63925
dolina_rfl,wire_length_um,621344
