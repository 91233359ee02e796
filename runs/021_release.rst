Clock tree trials and the release run
=====================================

Run 021 is ``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=021`` from a
clean clone of ``610713b`` at the Makefile's pinned 12 threads, on a new
machine with an empty build folder. Its placement was also built in the
working checkout at ``ade6cf4``, with the same HPWL (2,277,966 um), and the
clock tree trials below ran on that placement, each with its own copy of the
stage scripts and results folder. The trials ran at 3 to 12 threads, so their
figures can differ slightly from a 12-thread run of the same scripts; the
release run's tree stage gave fixB's figures exactly.

The make was stopped three times and went on in the same clone:

* after the second change pass, to pull ``6107be2``, which adds a clock
  buffer for far registers in the third pass only. Passes 1 and 2 run no
  line of it, so their databases and extractions were touched to stand as
  built, and make went on from the third pass;
* after the third pass, to forecast sign-off's slew checks with the flow's
  extraction, and to pull ``08c56ca``, the falling-edge trim stage below;
* after the GDS, to run sign-off's placement, electrical, clocks and slack
  checks alone, and to pull ``20ec8d4``, which updates the pending list.

The whole sign-off, the own targets, the hand-off views and the model check
then ran from ``make signoff`` on that build at ``20ec8d4``.

Clock tree trials
-----------------

Run 020 left three clock misses behind: the transform's gated branches
crossing the twiddle pair (1.13 ns of slew at ss), the falling-edge capture
registers at 362 ps of clock slew at tt, and clk_core 1.1 ns later routed
than the tree stage had estimated. Each trial built the trees, repaired hold
at ff and routed globally. The figures are ``scripts/clock_report.tcl`` on
the global routes at ss, in ns, and the global route stage's slack after its
repair.

======  ===========================  =======================  =====  =====  ========  ============  ======
Trial   Tree stage                   clk_core min/mean/max    skew   adc    core and  WNS / TNS     hold
                                                                     skew   cfg skew
======  ===========================  =======================  =====  =====  ========  ============  ======
base    run 020's stage (3 threads)  3.594 / 3.831 / 4.526    0.933  0.517  0.940     -0.07 / -0.53 -0.05
clone   transform gate cloned        4.088 / 4.387 / 4.753    0.665  0.522  1.171     -0.55 / -4.31 -0.02
clone2  clone, falling-edge fix      4.171 / 4.520 / 4.958    0.787  0.570  1.376     -0.72 / -5.69 -0.12
clone3  clone2, met3/met4 estimate   4.043 / 4.383 / 4.873    0.829  0.905  1.047     -0.15 / -1.16 -0.01
fixA    falling-edge fix             3.606 / 3.845 / 4.595    0.989  0.564  1.009     -0.18 / -1.33 -0.11
fixB    fixA, met3/met4 estimate     3.647 / 3.880 / 4.169    0.522  0.734  0.533     -0.07 / -0.23 +0.22
======  ===========================  =======================  =====  =====  ========  ============  ======

The clone trials gave the transform's gate a copy for the registers north
of the twiddle pair and one for those east of it (232 and 142 of 847). That
took the gated tree off the pair, but clk_core's free tree came out 0.5 ns
later than in the base trial, and the scan_in budget, which counts from
scan_clk's mean arrival, left the shift paths into the falling-edge
registers at -0.55 ns. Cloning was dropped.

The falling-edge fix puts the branch's delay steps ahead of its
``clkinv_8``. In run 020 one ``clkbuf_2`` behind the inverter drove the 25
registers at 0.55 ns of slew at ss.

The estimate decided the rest. On met3 to met5 the global routes laid the
clock nets on 52,193 um of met3, 31,901 um of met4 and 896 um of met5, but the
tree stage estimated them at met4 and met5's mean RC. With met3 and met4's
mean, the tree stage put clk_core at 3.606 to 4.170 ns and the global routes
at 3.647 to 4.169 ns. The builder then buffered the branches that cross the
twiddle pair, and no gated branch of the transform missed the slew limit at
global route. fixB went into the release run.

Sign-off's sdc tool row was tried again with ``signoff`` 1.6d, in an early
run on the placement: ``fail derate/func: ... -early -cell_check: the derate
helps, by 100%``. The row stays.

Routing and the change stage
----------------------------

Global routing took 370 s and detailed routing 2,767 s, with 0 violations
(4,831 s in run 020). On the slow extraction before the change stage,
``scripts/clock_report.tcl`` read:

========  =======================  =======================  ======================
Clock     global route             routed, before change    final (sign-off RC)
========  =======================  =======================  ======================
clk_core  3.647 / 3.880 / 4.169    3.446 / 3.854 / 4.194    3.966 / 4.342 / 4.619
clk_cfg   3.637 / 3.675 / 3.815    3.532 / 3.580 / 3.774    3.787 / 3.838 / 4.363
clk_adc   2.755 / 2.944 / 3.489    2.406 / 2.622 / 3.200    2.507 / 3.123 / 3.846
========  =======================  =======================  ======================

Figures are minimum, mean and maximum latency in ns at ss. The change stage
changed 2,187 cells in its first pass (1,837 s), 393 in its second (789 s)
and 23 in its third (543 s). The second pass found no clock net to split:
on the flow's extraction no clock net was over 0.675 ns at ss. The third
pass split 20 signal nets and gave clk_cfg's reset synchronizer, 900 um from
its leaf, a ``clkbuf_4``. That buffer and the trunk's wire buffers, which the
first pass added on clk_adc, account for the late final figures of clk_cfg
and clk_adc.

Taps
----

Run 020 failed the tap check on 21 cells up to 20.47 um from a tap. The taps
are LOCKED from the floorplan on, but the change stage set every LOCKED cell
PLACED after its legalization, taps too, so the next legalizations (the
antenna diodes' among them) could move them. Each cell's status is now kept
through the antenna rounds and restored at the end of the stage. All 38,816
taps of run 021's final database lie where the floorplan put them, LOCKED,
and the check passes. Which step moved run 020's taps was not traced, since
its database is gone.

Falling-edge trim
-----------------

With the delay steps ahead of the inverter and the routed estimate, the tree
stage gave the falling-edge branch three steps. A check of sign-off's clocks
group on the block before the trim read::

    fail port_skew/func/ss_100C_1v60/clk_adc: 0.64616 ns (at most 0.5),
         u_capture/capture_data[17]$_DFF_N_/CLK at 3.785, mean 3.139; 25 of 25 port registers over

while the shift paths from ``scan_in`` had 0.65 ns to spare at ss. The new
stage ``flow/scripts/falling_trim.tcl`` measured a lead of 0.681 ns on the
flow's extraction and took out the two steps nearest the inverter (0.264 and
0.166 ns), for a forecast lead of 0.251 ns. The clocks group then passed 16
of 16, and the worst shift setup at ss reads +0.337 ns on the final block.

Slew forecast
-------------

The flow's extraction of the third pass's database, with sign-off's rules,
forecast 38 pins over 0.75 ns at ss, none at tt or ff, and no register clock
pin over 150 ps at tt (worst 147.3 ps, a twiddle SRAM clock pin). Sign-off
read the same 38 pins. They lie on two nets: an ``o21ai_0`` that the third
pass left driving its split ``buf_8`` over 78 um of route (1.053 ns), and a
transform net whose second half runs about 1,450 um round the twiddle pair's
west end (10 diodes). Nothing was changed for them in this run.

Sign-off
--------

::

    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 38 pins over; worst u_fit/slew_split_1419732/A 1.053 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 38 pins over
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  sdc          22 of 23 items passed
    PASS  drc          3 of 3 items passed, 1450 s
    SIGNOFF OPEN pignut_tde (not signed off): 26 passed; open: electrical, sdc;
        not applicable: lock, frozen, rebuilt, levels, faults, record

The lock reads N/A in the clone, which has no locked limits beside it;
``signoff lock`` in the working checkout gives ``LOCK PASS``.

==========================  ===============  ===============
Figure                      run 020          run 021
==========================  ===============  ===============
verdict                     FAIL, 25 passed  OPEN, 26 passed
setup, worst                +0.073 ns        +0.259 ns
hold, worst                 +0.083 ns        +0.074 ns
slew, ss / tt / ff          141 / 9 / 0      38 / 0 / 0
clock-pin slew at tt        362 ps           122.7 ps
taps                        21 cells over    pass
clk_core insertion / skew   4.968 / 1.338    4.619 / 0.654
clk_cfg insertion / skew    4.175 / 0.468    4.363 / 0.576
clk_adc insertion / skew    3.990 / 1.183    3.846 / 1.339
clk_core with clk_cfg skew  1.338            0.832
hold buffers                1.37%            1.18% (657)
cell area                   554,295 um2      555,458 um2
power, tt                   105.98 mW        106.40 mW
static IR drop              0.343%           0.344%
==========================  ===============  ===============

``signoff run signoff/pignut_tde.toml --release`` on the same build, with
its own output folder, applies no pending row and read::

    FAIL  electrical   17 of 19 items passed
    FAIL  sdc          22 of 23 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL pignut_tde (not signed off): 27 passed; failed: electrical, sdc

Release 1.0 is therefore ``20ec8d4``'s block, not signed off, with these two
groups open.

Own targets and hand-off
------------------------

``make own-targets`` passed against the pending list: insertion and skew
miss as in the table above (clk_cfg skew 0.576 ns passes), hold buffers are
1.18% of the cell area, utilization 45.00% at the floorplan and 48.77%
placed, the SRAM hold requirement 0.0000 ns at ss and ff, and scan shift
passes all eight chains. The hold-buffer report by cause:

================  =======  ==========  ========  ===========
Cause             Buffers  Area (um2)  Of cells  Worst slack
================  =======  ==========  ========  ===========
crossing          268      2,655.0     0.48%     0.137 ns
macro             6        60.1        0.01%     0.440 ns
scan              151      1,511.4     0.27%     0.321 ns
I/O               74       735.7       0.13%     0.106 ns
within one clock  158      1,581.5     0.28%     0.358 ns
total             657      6,543.8     1.18%
================  =======  ==========  ========  ===========

``make -j 4 handoff HANDOFF_RUN=021`` built the views, and every view check
passed (LEF, and the constraints at three corners in both modes within
0.1 ps of the block's own slack). The model check, with the models now
written at their ports' transitions, passed::

    MODEL_CHECK ss_100C_1v60 PASS: every compared arc within its tolerance
    MODEL_CHECK tt_025C_1v80 PASS: every compared arc within its tolerance
    MODEL_CHECK ff_n40C_1v95 PASS: every compared arc within its tolerance

The hand-off manifest names ``20ec8d4`` as "not clean, 1 changed" path: the
recorded runs/signoff.csv, committed afterwards.

Not done
--------

The 38 slew pins and the own clock targets stand in signoff/pending. No CI
dry run of the final commit was made before this record.
