name,figure,value
pignut_tde,bench_frame_cycles,17329
pignut_tde,cell_area_um2,549924
pignut_tde,core_area_um2,5.52095e+06
pignut_tde,die_area_um2,5.64591e+06
pignut_tde,excepted_endpoints,842
pignut_tde,exceptions,23
pignut_tde,hold_slack_ns,0.095482
pignut_tde,max_delays_ns,12.121
pignut_tde,period_ns,12.121
pignut_tde,power_mw,106.773
pignut_tde,setup_slack_ns,0.303253
pignut_tde,synth_cells,61497
pignut_tde,timed_endpoints,28823
pignut_tde,wire_length_um,2.96076e+06
