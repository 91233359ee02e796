Release 1.1 run
===============

Run 029 is ``make -j3 signoff SIGNOFF_ARGS=--record HANDOFF_RUN=029`` from a
clean clone of ``e8420ab`` at the pinned 12 threads, with an empty build
folder, started at 00:30 on 2026-12-25 and not stopped. ``-j3`` lets make
run the three extractions of each change pass side by side; every stage
still runs at 12 threads. ``e8420ab`` builds the same block as run 027's
``75d53c2``: the commits between them change only the bench and the
records.

Same block as runs 026 and 027
------------------------------

Through the second change pass the run repeated run 027: global routing
with no overflow, -0.08 ns of setup (TNS -0.24 ns) and +0.13 ns of hold at
ss after its repair; detailed routing to no violation; the first change
pass at +0.17 ns of setup and -0.19 ns of hold before its repair, 2,406
cells changed and 6,671 nets routed again, antenna rounds on 64 nets first.
The clock report at ss on the routed block with the flow's slow extraction
(``5_2_route.slow.spef``) gave run 026's figures exactly:

=========================  ======  ======
Target                     limit   routed
=========================  ======  ======
clk_core insertion         3.5     4.002
clk_core skew              0.6     1.082
clk_cfg insertion          3.5     3.065
clk_cfg skew               0.6     0.061
clk_adc insertion          3.0     2.306
clk_adc skew               0.6     0.323
core with cfg skew         0.6     1.082
=========================  ======  ======

Stage times at 12 threads (with a 3-thread trial beside it until 01:40):
synthesis 80 s, global placement 774 s, placement repair 103 s, tree stage
405 s, hold at ff 29 s, global route 288 s, detailed route 5,799 s, each
extraction about 23 s.

Change stage
------------

First pass (``5_3_eco``), 4,939 s: as run 027's. Second pass
(``5_4_eco``), 3,995 s: +0.38 ns of setup and -0.05 ns of hold before its
repair, 338 cells changed, 939 nets routed again; detailed routing stopped
at its 24-iteration limit with run 027's 29 violations (18 shorts, 11 metal
spacing, on met1 and met2 at x 99 to 107 um, y 1,034 to 1,041 um among
``u_capture`` nets), and its antenna round (6 nets) left them. The stage
does not fail on violations that detailed routing leaves, so the pass went
on (a weakness, listed in the README).

Third pass (``5_5_slew``), 961 s: 7 nets split into two pieces with
``buf_8`` (the longest ``coarse_count[0]``, 2,525 um of route), 7 cells
changed and 14 nets routed again. Its detailed routing cleared the 29
violations along with its own (294, 47, 43, then 0), and two antenna rounds
(3 nets, then 1) ended with no violation and no net over the antenna rule.
The falling-edge trim took no step out (229 s); final database and GDS
took 14 s and 13 s.


Sign-off
--------

The whole ``signoff run --record`` in both modes at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 (1,666 s, DRC the longest) gave::

    FAIL  electrical   17 of 19 items passed
    PASS  drc          3 of 3 items passed, 1666 s
    PASS  lvs          11 of 11 items passed, 973 s
    PASS  sdc          23 of 23 items passed
    figures: setup_slack_ns=0.34477 hold_slack_ns=0.099645 power_mw=102.14 wire_length_um=2.9615e+06
    SIGNOFF FAIL pignut_tde (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The two failed items are ``slew/func/ss_100C_1v60`` and
``slew/shift/ss_100C_1v60``, the same two pins in each::

    2 pins over; worst clk_core_free_284_branch_380/A 0.876 ns (at most 0.75), u_capture/slew_split_119423/A 0.8086 ns (at most 0.75)

``scripts/slew_causes.tcl`` on the final database with sign-off's
extractions finds the same two at ss and none at tt or ff. The first is a
``clk_core`` unit inverter (``clk_core_free_284_unit_381``, ``clkinv_16``)
that drives its four branch inverters over 2,445 um of route, 470 fF of
wire, since the tree stage puts one unit inverter at the unit's head
whatever its load; the change stage holds clock nets, as it should. The
second is the first of the third pass's two pieces of ``coarse_count[0]``,
1,300 um of route still driven by the net's own ``buf_4``. Both stand in
signoff/pending. Clock-pin slew at tt is 133.15 ps at worst (150 ps), and
sign-off's SRAM hold rule now passes the ``sdc`` group.

Own targets at ss with sign-off's extraction (``own_targets.txt``)::

    clock_insertion_clk_core 4.021 <=3.5 MISS
    clock_skew_clk_core 1.094 <=0.6 MISS
    clock_insertion_clk_cfg 3.078 <=3.5 PASS
    clock_skew_clk_cfg 0.061 <=0.6 PASS
    clock_insertion_clk_adc 2.306 <=3.0 PASS
    clock_skew_clk_adc 0.329 <=0.6 PASS
    clock_skew_core_cfg 1.094 <=0.6 MISS
    hold_buffer_area_pct 1.25 <8.0 PASS
    utilization_floorplan_pct 45.00 44.0..46.0 PASS
    utilization_placed_pct 48.59 >=45.00 PASS
    sram_hold_requirement_func_slow 0.0500 >=0.050 PASS
    sram_hold_requirement_func_fast 0.0500 >=0.050 PASS
    sram_hold_requirement_shift_slow 0.0500 >=0.050 PASS
    sram_hold_requirement_shift_fast 0.0500 >=0.050 PASS
    scan_shift_chains 8 8 PASS
    OWN_TARGETS PASS: every figure meets its target or stands in signoff/pending

``clk_core`` rose from 4.002 ns on the routed block to 4.021 ns at sign-off,
0.019 ns, so the routed tree now forecasts sign-off within 0.1 ns. At
sign-off its latest sink is ``u_seq/table_rdata[28]`` and its earliest
``u_seq/slot_stamp[3][15]`` at 2.927 ns.

Hand-off views, model check and ``--release``
----------------------------------------------

``make -j4 handoff HANDOFF_RUN=029`` passed its LEF check and its
constraint checks in both modes at the three corners, whose worst slacks
equal sign-off's (func at ss: setup 0.344768 against 0.344770, hold
0.388060). Its manifest names ``e8420ab`` as "not clean, 1 changed or
untracked paths": the one path is runs/signoff.csv, which the recorded
sign-off itself writes. ``make check-models`` gave::

    CHECK_MODELS PASS: the models time every compared port as the routed block does at ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

The make took 20,179 s in all and exited 1, since the sign-off failed.

``signoff run signoff/pignut_tde.toml --release -j 8`` on the same build,
with its own output folder, from 05:54 (DRC 1,401 s)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL pignut_tde (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore not declared.
