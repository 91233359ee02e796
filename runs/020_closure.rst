Closure of the frozen netlist's block
=====================================

Run 020 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone, at the
Makefile's pinned 12 threads, on the frozen RTL with a new outline, new pin
sides, a new clock tree structure, a third change pass and a hold rule at the
SRAM pins. It was started three times. The first two starts were stopped in
placement, once the design review below had found that the scan pins broke
the requirements' south edge (R29), and once placement trials had shown that
the scan_in paths from that edge still needed the falling-edge branch
delayed. The third start, from ``0cb5798``, built placement and the trees.
Its global routing did not converge with the clock nets held to met4 and
met5 (below), so it was stopped after an hour, and the same build went on
from global routing with ``4a78e62``, which routes the clock nets on met3 to
met5 again. The commits between changed no file that placement or the trees
read. Later commits changed only sign-off's pending list, the own target
scripts and documents, and were pulled into the clone before they were read.

Global routing
--------------

With ``set_routing_layers -clock met4-met5`` the first global route ran over
100 congestion iterations in an hour, dropping the trees' non-default rules
net by net::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk
    [INFO GRT-0102] Start extra iteration 49/50

The likely cause is room: the 591 clock nets reach their pins among the met4
straps, and met5 has 74,023 derated resources against met4's 399,500. On met3 to met5 the route
converged in 11 iterations (669 s). The clock tree stage still estimates
clock wires at met4 and met5's mean RC, so its figures are optimistic
against the routed trees; the extracted figures below show by how much.

==========================  ====================  ====================
Global route, ss, flow's     before repair         after repair
==========================  ====================  ====================
setup WNS / TNS             -1.58 / -99.54 ns     -0.07 / -0.53 ns
hold WNS                    -0.01 ns              -0.05 ns
==========================  ====================  ====================

Outline and pins
----------------

Runs 002 to 019 had a core of 1.46:1, because the row count was chosen so
that the north macro row sat flush with the north edge on the router's 6.9 um
band. The row count is now the one nearest the planned height, 705 rows, and
the north row sits on the highest band under the north edge, 3.4 um below it.

======================  ==========================  ==========================
Figure                  Runs 017 and 019            Run 020
======================  ==========================  ==========================
core                    2,842.80 x 1,942.08 um      2,879.14 x 1,917.60 um
aspect                  1.464:1                     1.501:1
die                     2,863.04 x 1,972.00 um      2,899.38 x 1,947.52 um
die area                5.646 mm2                   5.647 mm2 (goal 5.660)
utilization, floorplan  45.00%                      45.00%
======================  ==========================  ==========================

``scripts/check_floorplan.tcl`` now holds the ratio to 1.5 within 1%. On run
017's placed database it fails::

    core 2842.80 x 1942.08 um, 1.4638:1
    FAIL core is 2842.80 x 1942.08 um, 1.4638:1, not 1.5:1 within 1%

The clock, reset and scan pins are all on the south edge. ``scan_in`` sits
beside ``clk_adc`` below the west strip, and the 25 sample pins take the south
end of the west edge, so that the falling-edge capture registers that head
the chains lie beside ``scan_in``. ``scan_out`` sits with ``scan_clk`` and the
scan controls in the east region, and ``clk_core`` and ``clk_cfg`` at its west
end, past the bin store's halo. A first try put ``scan_in`` on the west edge
and ``scan_out`` on the north edge, which the review found against the
requirements (R29). With the sample pins at the middle of the west edge and
``scan_in`` on the south edge, the shift paths into the heads missed by 0.48
to 0.69 ns at ss before their branch was delayed (trials B1 and T8 below).

Clock trees
-----------

The trials below ran the clock tree stage on one placement (``a31ac06``'s,
with ``scan_in`` on the west edge; B1 and T8 on the south-edge placement of
``277ab2c``), each with its own copy of the stage, and measured it with
``scripts/clock_report.tcl`` on placement parasitics. Figures are the latest
sink at ss in ns.

=====  ==========================================================  ========  ========  ========  ========  ========
Trial  Structure                                                   clk_core  skew      clk_cfg   clk_adc   skew
=====  ==========================================================  ========  ========  ========  ========  ========
T0     run 019's stage                                             4.582     0.867     5.049     4.504     0.917
T1     gates (sdlclkp_4) at their registers' centroid              4.357     0.958     4.685     4.504     0.917
T2     T1, trees estimated and routed on met4 and met5             3.801     0.542     3.900     3.340     0.180
T3     T2, clusters of 30 sinks within 100 um                      3.771     0.814     3.882     3.386     0.418
T5     T2, ``-delay_buffer_derate`` 0 or 0.5                       3.801     0.542     3.900     3.340     0.180
T7     T2, falling-edge branch on a leaf, far registers moved      3.707     0.448     3.621     2.999     0.378
B1     T2 on the south-edge placement, sample pins mid-edge        3.693     0.689     3.509     3.870     0.948
T8     T7 on that placement, branch on a leaf's input              3.685     0.406     3.642     3.714     0.889
020    run 020's stage, sample pins at the edge's south end        3.677     0.401     3.615     3.012     0.541
=====  ==========================================================  ========  ========  ========  ========  ========

T7 also holds clk_cfg no later than clk_core's latest register less 0.1 ns.
In B1 and T8 the shift paths from ``scan_in`` on the south edge to the heads
at the middle of the west edge missed by 0.48 and 0.69 ns, and the branch took
one 1.0 ns step (B1) or five 0.2 ns steps (T8). In run 020, with the sample
pins and so the heads at the south end of the west edge, the paths read
+0.034 ns and took one 0.2 ns step to reach the 0.3 ns margin. The combined
``clk_core`` and ``clk_cfg`` skew is 0.642 ns in T2, 0.448 in T7, 0.485 in T8
and 0.401 in run 020.

The gates had been left by the placer beside the ``clk_core`` pin in the east,
so each gated tree crossed the die behind its gate. The met3 estimate of the
old stage and its routing gave the trunk and branches twice the resistance of
met4 and met5. The tree builder padded every rising-edge ``clk_adc`` register
by three delay buffers (0.7 ns) to the inverted branch, half a period away;
the branch is now joined to a leaf after the tree and driven by one
``clkinv_8``. Run 019's 612 ps clock pin at tt came from a ``clk_adc`` leaf that
the builder gave registers 2.3 mm apart; registers over 150 um from their
leaf now join the nearest leaf below the same root.

On the routed block before the change stage, with the flow's slow extraction
(maximum RC), ``scripts/clock_report.tcl`` read:

========  ==================  ==================  ==================
Clock     at placement        routed, extracted   target
========  ==================  ==================  ==================
clk_core  3.677 / 0.401 ns    4.760 / 1.345 ns    3.5 / 0.6 ns
clk_cfg   3.615 / 0.241 ns    3.715 / 0.226 ns    3.5 / 0.6 ns
clk_adc   3.012 / 0.541 ns    3.076 / 0.634 ns    3.0 / 0.6 ns
========  ==================  ==================  ==================

The latest ``clk_core`` sink is ``u_dft/g_digits[1].odd_digits[12]``, below the
transform's gate, whose tree crosses the twiddle pair through its 60 um gap
(design review R32). Its routed branches, on met3 to met5 against the stage's
met4 and met5 estimate, cost about 1.1 ns over placement. The other clocks
moved by 0.1 ns or less. Detailed routing took 4,831 s at 12 threads and
ended with 0 violations; before the change stage the flow's extraction read
+0.01 ns of setup and -0.31 ns of hold over the three corners.

The structure and its budget stand in the specification's Clock trees
section.

SRAM hold
---------

The SRAM views' hold time is -0.056 ns on every input pin. The constraints
now take no credit for it at ss and ff: the early check derate on the SRAMs
is 0 there, so the requirement is zero plus the clocks' 50 ps. On run 019's
final database this costs 0.06 ns of hold slack at the worst SRAM pin at ss
(+0.44 to +0.39 ns) and nothing elsewhere. Sign-off's sdc check reads the
derate as help "by 100%", since it takes every check value as positive, so the
item stands in signoff/pending as a tool row, and ``scripts/sram_hold.tcl``
stands in. It reads 0.0000 ns at ss and ff, and -0.0560 ns with the derate at
1, where it exits 1.

Slew
----

``scripts/slew_causes.tcl`` sorted run 019's 117 pins over 0.75 ns at ss:

==========  ====  ====  ========  ==============================================
Class       Pins  Nets  Worst     Cause
==========  ====  ====  ========  ==============================================
diode       93    11    1.819 ns  long wire buffers' nets routed 1.2 to 3.0 mm,
                                  1.2 to 4.1 times their pins' span, round the
                                  twiddle pair; the diodes add 0.4 to 12% of
                                  their capacitance
clock leaf  5     1     0.925 ns  a ``clk_adc`` leaf with registers 2.3 mm apart
port        0     0     --        cleared by the port buffers
other       19    4     1.512 ns  a gated ``u_dft`` branch net across the pair
                                  (2,446 um), and two long signal nets
==========  ====  ====  ========  ==============================================

With the diodes' capacitance set to zero in a scratch copy of the Liberty, 90
of the 117 pins stayed over, so the diodes are not the cause. The repair
never saw these nets, since it estimates wires from their pins' span. Three
fixes follow: the global route stage and the change passes hold wires to
1,000 um; a third change pass gives each signal net over 90% of the limit a
buffer halfway along its routed wire and routes it again; and the clock tree
stage moves far registers to a nearer leaf. Clock branch nets are not split,
since a buffer would move their sinks' latency.

On run 019's final database, with sign-off's extraction as the second pass's,
the third pass split 23 nets in 44 minutes at 4 threads. The flow's slow
extraction of its result reads 31 pins over (worst 1.48 ns, the ``u_dft``
branch), against 117, with setup +0.30 and hold +0.38 ns.

Design review
-------------

The clock and pin plan change was reviewed against the requirements and the
specification alone. Its eight findings are R27 to R34 in the design review,
each with the run or check that covers it.

CI
--

CI now runs the bench with mutants and coverage (4 jobs), the model check,
the four-state simulation and the flow through placement (10 threads) side by
side. A first dry run passed every job in seconds, because ``call`` split the
check list at its commas and the bench job ran only the lock check; the job
now also fails unless the command reports all five checks passed. The second
dry run failed its early sign-off on the sdc derate above: an early run
applies no pending row, so CI now runs no early sign-off, and ``make signoff``
runs those checks in full. The third dry run, of ``cde6d6d`` in a clean clone
with an empty HOME beside run 020's detailed routing, passed::

    ci: checks passed in 1089 s
    ci: model passed in 1 s
    ci: four_state passed in 1 s
    ci: layout passed in 1213 s
    ci: 4 passed, 0 failed

That is 20 minutes, against about 40 for the sequential CI of run 017's dry
run; the bench job and the flow share the machine with the 12-thread run.

Change stage
------------

The first pass took 3,334 s at 12 threads: it changed 2,321 cells, routed
6,544 nets again and mended 74 antenna nets in two rounds. Its own slow,
typical and fast extractions then read, before the second pass's repair::

    worst slack max 0.11
    worst slack min -0.05
    tns max 0.00

with 222 pins over a slew or capacitance limit in the report. The second
pass changed 445 cells and routed 1,250 nets again. The third pass split 18
nets (1,012 s).

Sign-off
--------

::

    FAIL  placement    3 of 4 items passed
            fail taps: 20.47 um (at most 15), from u_dft/_19982_ at (1492.7, 712.64) to a tap; 21 cells are too far
    OPEN  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 141 pins over; worst clkbuf_leaf_21_u_dft/gated_clk/A 1.132 ns (at most 0.75)
            fail slew/func/tt_025C_1v80: 9 pins over; worst clkbuf_leaf_21_u_dft/gated_clk/A 0.7576 ns (at most 0.75)
    PASS  slack        42 of 42 items passed
    OPEN  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 362.43 ps (at most 150), u_capture/capture_data[0]$_DFF_N_/CLK; 27 of 5468 pins over
    OPEN  sdc          22 of 23 items passed
    SIGNOFF FAIL pignut_tde (not signed off): 25 passed; failed: placement; open: clocks, electrical, sdc

==========================  ===============  ===============
Figure                      run 019          run 020
==========================  ===============  ===============
setup, worst                +0.303 ns        +0.073 ns
hold, worst                 +0.095 ns        +0.083 ns
slew, ss / tt / ff          117 / 37 / 24    141 / 9 / 0
clock-pin slew at tt        612 ps, 11 pins  362 ps, 27 pins
clk_core insertion / skew   5.165 / 1.342    4.968 / 1.338
clk_cfg insertion           4.602            4.175
clk_adc insertion / skew    6.847 / 3.338    3.990 / 1.183
hold buffers                0.98%            1.37%
cell area                   549,924 um2      554,295 um2
power, tt                   106.77 mW        105.98 mW
==========================  ===============  ===============

The slew misses moved from signal nets to the transform's gated clock
branches, which the third pass leaves alone. The tap failure is new and was
not analyzed. ``make own-targets`` passed against signoff/pending.

``make signoff`` gained the hand-off views and the model check after the run
had started, so they ran afterwards in the same clone at ``ded7a0a``. The
first ``make handoff`` stopped because write_sdc leaves out a derate of 1,
so the SRAMs' early check derate was missing at tt only (888 commands at ss,
886 at tt); the merge now restores it. Then every view check passed, and the
model check read::

    MODEL_CHECK ss_100C_1v60 FAIL: 7 arcs differ or are missing
    MODEL_CHECK tt_025C_1v80 PASS: every compared arc within its tolerance
    MODEL_CHECK ff_n40C_1v95 PASS: every compared arc within its tolerance

The seven are framer input arcs (``desc_code[0:1]``,
``desc_window_start[0:1,4]``), up to 77 ps beyond the derates against the
50 ps tolerance. The models are written with no input slew, and at ss the
ports see 0.15 to 0.25 ns behind the SDC's buf_2 driver. The hold buffers are
758, 1.37% of the cell area, 11 of them for the SRAM pins (macro class).

A CI dry run of ``c025b6b`` passed 4 of 4 jobs in 1,087 s.
