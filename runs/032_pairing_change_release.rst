Pairing change, clean run
=========================

Run 032 is ``make -j3 signoff SIGNOFF_ARGS=--record HANDOFF_RUN=032`` from a
clean clone of ``d4550de`` at the pinned 12 threads, with an empty build
folder, started at 13:57 on 2026-12-25 and not stopped. ``d4550de`` adds to
run 031's commit the bench's discard-count wait, the feed points of the new
outline, the tree stage's leaves for stranded registers and the removal of
the slew row from signoff/pending. Until 14:35 run 031's sign-off and a CI
dry run shared the machine, which slows the stages but does not change
their results.

Flow
----

Synthesis, floorplan and placement repeat run 031 exactly (61,530 cells,
706 rows, 607 cells moved into the west strip). The tree stage adds the
three leaves that run 031's trial on the same placement added::

    registers moved to a nearer leaf: 36
    2 stranded registers under clk_core_free_283_branch_379_net get 2 leaves
    2 stranded registers under u_fit_clock_branch_276_net get 1 leaves
    leaves added for stranded registers: 3

Every unit's latency at the tree stage is run 031's, except that u_fit's
latest register moves from 3.652 to 3.562 ns. Routing from there differs.

Stage times at 12 threads: synthesis 66 s, global placement 599 s, tree
stage 289 s, global route 334 s, detailed route 2,008 s, change passes
2,055, 730 and 274 s, falling-edge trim 182 s (no step), final database and
GDS 12 and 13 s. The first pass took four antenna rounds (71, 5, 2, then 1
nets), where run 031's took two.

=====================================  ==================  ==================
Figure                                 run 031             run 032
=====================================  ==================  ==================
global route, before repair            -1.16 / -59.93 ns   -1.18 / -59.80 ns
global route, after repair             -0.36 / -3.68 ns    -0.25 / -2.52 ns
hold at global route                   -0.03 ns            +0.17 ns
overflow                               0                   0
first change pass, before repair       -0.31 / -0.11 ns    -0.22 / -0.15 ns
first change pass, cells / nets        2,127 / 6,107       2,241 / 6,279
second change pass, before repair      +0.05 / +0.07 ns    -0.15 / +0.01 ns
second change pass, cells / nets       273 / 810           319 / 942
third change pass                      1 net split         1 net split, 2 drivers
=====================================  ==================  ==================

Detailed routing and every change pass end with no violation. The second
pass's setup repair takes ``u_seq/slot_stamp[1][16]`` from -0.118 to
+0.013 ns, and its hold repair 57 endpoints with 55 buffers.

The clock report at ss on the routed block with the flow's slow extraction
(``5_2_route.slow.spef``):

=========================  ======  ========  ========
Target                     limit   run 031   run 032
=========================  ======  ========  ========
clk_core insertion         3.5     3.842     4.198
clk_core skew              0.6     0.658     1.079
clk_cfg insertion          3.5     3.181     3.159
clk_cfg skew               0.6     0.100     0.089
clk_adc insertion          3.0     2.406     2.415
clk_adc skew               0.6     0.095     0.091
core with cfg skew         0.6     0.760     1.128
=========================  ======  ========  ========

clk_core's latest sink, ``u_dft/product_sum[10]``, is 0.375 ns later than
in run 031 on the same tree. Its spine stage, ``clk_core_spine_451``
(``clkinv_16``, driving ``u_dft``'s gate and two stand-ins), takes 0.943 ns
against 0.630 ns: its routed net carries three antenna diodes where run
031's carried one, and 0.425 pF against 0.395 pF. The leaf after it takes
0.752 ns against 0.649 ns, behind the slower slew. The tree stage cannot see
such a route, so the spine's margin against its budget is the thing to
widen.

Sign-off
--------

The whole ``signoff run --record`` in both modes at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95::

    FAIL  electrical   17 of 19 items passed, 227 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst clk_core_spine_451/A 0.8153 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst clk_core_spine_451/A 0.8153 ns (at most 0.75)
    PASS  clocks       16 of 16 items passed, 366 s
    PASS  drc          3 of 3 items passed, 1506 s
    PASS  lvs          11 of 11 items passed, 860 s
    figures: ... power_mw=102.18 ... setup_slack_ns=0.004674 hold_slack_ns=0.098605
    SIGNOFF FAIL pignut_tde (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The clock-pin slew at tt passes at 134.51 ps (run 031: 177.75 ps), so the
tree stage's leaves for stranded registers did what they were for. The one
pin over its slew limit is the far end of clk_core's trunk net.
``scripts/slew_causes.tcl`` at ss with sign-off's extraction::

    clk_core_spine_451/A  0.815 0.750 other  tree  clk_core_trunk_453_net  clk_core_trunk_453  sky130_fd_sc_hd__clkinv_16 ... fanout 2, wire 2587.0, span 1967.9, detour 1.31, srams 3, wire_cap 471.90, total 553.58

The tree stage drives the trunk, from the mux beside the clk_core pin to
the two spine inverters, with one ``clkinv_16`` whatever its length, and
run 032's route of it is 31% longer than its span. Run 031's route of the
same tree kept that pin under the limit; its trunk route was not measured.
A row in signoff/pending, written after the run, holds the miss with its
cause. ``signoff run --only electrical`` on the same build with that row
(its own output folder, 159 s) reads ``SIGNOFF PARTIAL pignut_tde (not
signed off): 0 passed; open: electrical``.

Setup's worst path at ss is ``u_clocks/u_core_adc_reset_sync/q`` to
``u_seq/slot_stamp[0][12]`` (+0.005 ns), the sequencer's flush of its slots
after rst_adc_n, which the second pass repaired from -0.118 ns. Shift's
worst is ``scan_in[7]`` to ``u_capture/capture_window`` (+0.755 ns). Static
IR drop is 0.319% on VDD and 0.311% on VSS.

The own targets (``own_targets.txt``):

=========================  ======  ========  ========
Target                     limit   run 031   run 032
=========================  ======  ========  ========
clk_core insertion         3.5     3.826     4.208
clk_core skew              0.6     0.633     1.045
clk_cfg insertion          3.5     3.174     3.164
clk_cfg skew               0.6     0.097     0.091
clk_adc insertion          3.0     2.409     2.411
clk_adc skew               0.6     0.103     0.099
core with cfg skew         0.6     0.749     1.135
hold buffers               8%      0.83%     1.17%
utilization, placed        45%     48.50%    48.54%
SRAM hold, four views      0.050   0.0500    0.0500
scan shift                 8 of 8  8 of 8    8 of 8
=========================  ======  ========  ========

``OWN_TARGETS PASS``: the clk_core figures miss and stand in
signoff/pending, with run 032's figures. Mutants: 27 of 30 and 15 of 20,
the survivors of run 031 (9, 10, 18, 96, 97, 99, 105, 106).

The hand-off views, their LEF check and their SDC checks in both modes at
ss, tt and ff pass, and ``CHECK_MODELS PASS`` at all three corners. The
make took 8,993 s in all and exits 2, since the sign-off fails. The
manifest names ``d4550de`` as "not clean, 1 changed or untracked paths",
which is runs/signoff.csv as ``--record`` wrote it.

Not done
--------

``--release`` was not run on this build, since the sign-off fails. The
integration notes were not redone from these views.
