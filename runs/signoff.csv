name,figure,value
pignut_tde,bench_frame_cycles,17329
pignut_tde,cell_area_um2,542811
pignut_tde,core_area_um2,5.52622e+06
pignut_tde,die_area_um2,5.6518e+06
pignut_tde,excepted_endpoints,840
pignut_tde,exceptions,23
pignut_tde,hold_slack_ns,0.101939
pignut_tde,max_delays_ns,12.121
pignut_tde,period_ns,12.121
pignut_tde,power_mw,102.245
pignut_tde,setup_slack_ns,0.071644
pignut_tde,synth_cells,61522
pignut_tde,timed_endpoints,28864
pignut_tde,wire_length_um,3.0064e+06
