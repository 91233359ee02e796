name,figure,value
pignut_tde,bench_frame_cycles,17329
pignut_tde,cell_area_um2,545548
pignut_tde,core_area_um2,5.52184e+06
pignut_tde,die_area_um2,5.64682e+06
pignut_tde,excepted_endpoints,764
pignut_tde,exceptions,23
pignut_tde,hold_slack_ns,0.088006
pignut_tde,max_delays_ns,12.121
pignut_tde,period_ns,12.121
pignut_tde,power_mw,106.69
pignut_tde,setup_slack_ns,-0.400782
pignut_tde,synth_cells,60348
pignut_tde,timed_endpoints,28784
pignut_tde,wire_length_um,2.99595e+06
