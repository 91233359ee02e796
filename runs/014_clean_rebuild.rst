make signoff from a clean checkout of run 011's flow
=====================================================

A clone of commit ``f803d12`` (whose RTL, flow, constraints and sign-off
configuration are those of ``951b4ae``, run 011) in a fresh folder, with an
empty build folder, and ``make signoff``. The run was stopped once in
detailed routing by the end of a session and continued with the same
``make signoff`` in the same clone; nothing was edited in between, and make
redid only the stages that had not been written.

Stage times at 8 threads (detailed routing and the first change pass ran
beside other jobs at low priority, so their times are long)::

    synth 68 s, 2_1_floorplan 3.5 s, 2_2_scan 1.6 s, 2_3_pdn 5.4 s, 3_1_global_place 564 s,
    3_1_stitched 3.3 s, 3_2_detail_place 3.9 s, 3_3_place 74 s, 4_1_cts 153 s, 4_2_hold 30 s,
    5_1_grt 332 s, 5_2_route 4,437 s, 5_2_route.spef 22 s, 5_3_eco 1,301 s, 5_3_eco.spef 20 s,
    5_4_eco 598 s, 6_final 11 s, gds 12 s

The sign-off run that ``make signoff`` started ended::

    SIGNOFF OPEN pignut_tde (not signed off): 26 passed; open: rtl, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_frame_cycles=17329 synth_cells=60348 die_area_um2=5.6468e+06 core_area_um2=5.5218e+06 cell_area_um2=5.4555e+05 wire_length_um=2.996e+06 power_mw=106.69 period_ns=12.121 setup_slack_ns=-0.40078 hold_slack_ns=0.088006 ...

The record check compares the run's figures with runs/signoff.csv, which
run 011 wrote, and all 16 agree within its 2%; every figure printed is the
same as run 011's to the digit, and so are the open items (setup -0.40078 ns
on the same two endpoints, 258 slew and 4 capacitance pins at ss, the 312
accumulator registers of the rtl check). ``lock`` was not applicable because
the clone's folder has no locked limits beside it. The own targets gave
run 011's figures as well::

    clock_insertion_clk_core 4.799 <=3.5 MISS
    clock_skew_clk_core 0.835 <=0.6 MISS
    clock_insertion_clk_cfg 4.669 <=3.5 MISS
    clock_skew_clk_cfg 0.329 <=0.6 PASS
    clock_insertion_clk_adc 5.922 <=3.0 MISS
    clock_skew_clk_adc 2.668 <=0.6 MISS
    clock_skew_core_cfg 0.835 <=0.6 MISS
    hold_buffer_area_pct 1.49 <8.0 PASS
    utilization_floorplan_pct 45.00 44.0..46.0 PASS
    utilization_placed_pct 48.59 >=45.00 PASS
    scan_shift_chains 8 8 PASS
    OWN_TARGETS PASS: every figure meets its target or stands in signoff/pending

So the build folder behind run 011, made step by step, and a clean
``make signoff`` give the same block. ``make signoff`` exited 0.
