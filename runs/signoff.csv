name,figure,value
pignut_tde,bench_frame_cycles,17329
pignut_tde,cell_area_um2,545832
pignut_tde,core_area_um2,5.52104e+06
pignut_tde,die_area_um2,5.6466e+06
pignut_tde,excepted_endpoints,716
pignut_tde,exceptions,23
pignut_tde,hold_slack_ns,0.099645
pignut_tde,max_delays_ns,12.121
pignut_tde,period_ns,12.121
pignut_tde,power_mw,102.141
pignut_tde,setup_slack_ns,0.34477
pignut_tde,synth_cells,61497
pignut_tde,timed_endpoints,28760
pignut_tde,wire_length_um,2.96148e+06
