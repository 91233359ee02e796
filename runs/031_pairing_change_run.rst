Pairing change, first full run
==============================

Run 031 is ``make -j3 signoff SIGNOFF_ARGS=--record HANDOFF_RUN=031`` from a
clone of ``17ec017`` at the pinned 12 threads, started at 11:56 on
2026-12-25: the RTL of the pairing change (``6f78a69``) and the clk_adc
domain moved and checked by clock (run 030). It ran to its end, but it is
not a clean build of one commit, for three reasons given under *Handling*,
and its sign-off fails on the clock-pin slew at tt. It decided the tree
stage's change for stranded registers, which run 032 builds.

Flow
----

Stage times at 12 threads: synthesis 66 s, global placement 599 s,
placement repair 104 s, tree stage 300 s, hold at ff 25 s, global route
247 s, detailed route 2,102 s, each extraction about 20 s, change passes
1,302, 988 and 260 s, falling-edge trim 172 s (no step), final database and
GDS 11 and 13 s. Detailed routing and the change passes took 4,652 s
against run 029's 15,694 s: with the moved cells spread over the west
strip, detailed routing met no hot spot, and each pass ended with no
violation.

Synthesis gives 61,530 cells (33 more than the frozen netlist), and the
floorplan, which sizes the core from the cell area at 45%, makes 706 rows:
a core of 2,877.76 x 1,920.32 um in a die of 2,898.00 x 1,950.24 um. Every
met5 strap's east end moved from x 2,888.26 to 2,886.88 um, so the floorplan
check failed on the sign-off configuration's feed points
(``VDD feed points in the sign-off configuration (140) are not the ends of
its met5 straps (140)``). ``3300ef7`` gives the configuration the points
that pdn.tcl wrote, and the check then passes on this run's placement, as
does check_design in all three constraint sets and ``make early``
(``SIGNOFF PARTIAL``, 5 passed, nothing failed).

The global placement stage found 624 clk_adc registers and 565 logic cells
between them, and moved 607 cells (8,785 um2) into 26 bands over the strip
from y 744 to 883 um.

=====================================  ==================  ==================
Figure                                 run 029             run 031
=====================================  ==================  ==================
global route, before repair            --                  -1.16 / -59.93 ns
global route, after repair             -0.08 / -0.24 ns    -0.36 / -3.68 ns
hold at global route                   +0.13 ns            -0.03 ns
overflow                               0                   0
first change pass, before repair       +0.17 / -0.19 ns    -0.31 / -0.11 ns
first change pass, cells / nets        2,406 / 6,671       2,127 / 6,107
second change pass, before repair      +0.38 / -0.05 ns    +0.05 / +0.07 ns
second change pass, cells / nets       338 / 939           273 / 810
third change pass                      7 nets split        1 net split
=====================================  ==================  ==================

Setup and hold are at ss as the stage reports them (setup WNS / TNS, or
setup / hold). The worst paths at global route and before the first pass
are the shift paths from ``scan_in`` to the falling-edge chain heads
(``u_capture/capture_window`` -0.36 ns), whose input delay counts from
``scan_clk``'s mean arrival: the ``scan_clk`` port drives its wire
unbuffered until the first pass buffers it (2.58 ns at the pin). On the
first pass's result with its slow extraction those paths have +0.45 ns.

The clock report at ss on the routed block with the flow's slow extraction
(``5_2_route.slow.spef``):

=========================  ======  ========  ========
Target                     limit   run 029   run 031
=========================  ======  ========  ========
clk_core insertion         3.5     4.002     3.842
clk_core skew              0.6     1.082     0.658
clk_cfg insertion          3.5     3.065     3.181
clk_cfg skew               0.6     0.061     0.100
clk_adc insertion          3.0     2.306     2.406
clk_adc skew               0.6     0.323     0.095
core with cfg skew         0.6     1.082     0.760
=========================  ======  ========  ========

clk_adc's skew falls with the FIFO's write side in the strip.

Sign-off
--------

The whole ``signoff run --record`` in both modes at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95::

    FAIL  electrical   19 of 20 items passed, 271 s
            fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row pignut_tde:electrical:slew/*/ss_100C_1v60: remove the row
    FAIL  clocks       14 of 16 items passed, 380 s
            fail slew/func/tt_025C_1v80: 177.75 ps (at most 150), u_fit/code_base[0]$_DFFE_PP_/CLK; 13 of 5476 pins over
            fail slew/shift/tt_025C_1v80: 177.75 ps (at most 150), u_fit/code_base[0]$_DFFE_PP_/CLK; 13 of 5476 pins over
    PASS  drc          3 of 3 items passed, 1370 s
    PASS  lvs          11 of 11 items passed, 823 s
    figures: ... synth_cells=61522 die_area_um2=5.6518e+06 ... power_mw=102.11 ... setup_slack_ns=0.051023 hold_slack_ns=0.097306
    SIGNOFF FAIL pignut_tde (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup's worst path at ss is ``u_clocks/u_core_adc_reset_sync/q`` to
``u_seq/slot_stamp[1][16]`` (+0.051 ns), the sequencer's flush of its
slots. Shift's worst is ``scan_in[7]`` to ``u_capture/capture_window``
(+0.726 ns). The own targets (``own_targets.txt``):

=========================  ======  ========  ========
Target                     limit   run 029   run 031
=========================  ======  ========  ========
clk_core insertion         3.5     4.021     3.826
clk_core skew              0.6     1.094     0.633
clk_cfg insertion          3.5     3.078     3.174
clk_cfg skew               0.6     0.061     0.097
clk_adc insertion          3.0     2.306     2.409
clk_adc skew               0.6     0.329     0.103
core with cfg skew         0.6     1.094     0.749
hold buffers               8%      1.25%     0.83%
utilization, placed        45%     48.59%    48.50%
SRAM hold, four views      0.050   0.0500    0.0500
scan shift                 8 of 8  8 of 8    8 of 8
=========================  ======  ========  ========

The hand-off views, their LEF and SDC checks and the model check at ss, tt
and ff pass. The make took 8,329 s and exits 2, since the sign-off fails.

The clock-pin slew at tt fails on the 13 registers of one leaf,
``u_fit_clock_leaf_195`` (``clkbuf_16``), 811 um of route over a span of
766 um. ``scripts/slew_causes.tcl`` at tt with sign-off's extraction lists
the same 13 pins, from 174.1 to 177.8 ps, and no pin over its slew limit.
The tree stage put ``u_fit/code_base[0]`` and ``[1]`` on that leaf, 695 um
away: its log reads ``u_fit/code_base\[0\]$_DFFE_PP_ moved from
u_fit_clock_leaf_208 to u_fit_clock_leaf_195, now 695 um away``. The move
of far registers took the nearest leaf below the same gate however far it
was. ``d4550de`` keeps a register whose nearest leaf is more than 300 um
away out of that move and gives such stranded registers leaves of their
own. On this run's placement the changed tree stage adds 3 leaves and no
clkbuf_16 leaf then drives a register more than 300 um away, with the
stage's slack unchanged; run 032 builds it.

The other failure is the pending row for slew at ss, under which nothing
failed: no pin is over its slew limit at ss, tt or ff. The row is removed
in ``d4550de``.

Mutants: 27 of 30 and 15 of 20 are caught. Survivor 18
(``u_seq.filling_slot[1]`` stuck at 1 in ``filling_slot == 2'(i)``, in the
logic of ``slot_flags``) was not among the survivors of run 028. Its change
lies in the sequencer, whose text the pairing change altered, so the draw
may have moved there; run 028's mutant list was not kept, so that was not
compared. The mutant makes slot 2's fill flags also follow a fill of slot
0. No reachable state has slot 2 filling while ``filling_slot`` names slot
0: a slot becomes FILLING only in a cycle with a window take, which loads
``filling_slot`` with that slot's number (the allocation pointer of an
accepted descriptor, or the armed slot), and a fill that is still running
when the next window is taken ends in that same cycle with its short flag.
This reason comes from reading the RTL, not from a proof, so the survivor
is listed.

Handling
--------

* The clone was advanced twice during the run, before its sign-off began:
  to ``dbbd63c`` (the bench reads WINDOW_DISCARDS after the last window of
  the adc_reset run has passed) and to ``3300ef7`` (the feed points). Neither
  file is read by a flow stage.
* A check of the placement started from another clone with this run's
  results folder on its command line rebuilt the SRAM LEF views there and,
  failing on a missing report, made make delete ``1_2_yosys.v`` (its
  ``.DELETE_ON_ERROR``). The file was replaced by a synthesis of the same
  RTL and settings in another folder, byte for byte equal to a third
  synthesis (``cmp``) and to this run's synthesis report, with its old time
  stamp; the LEF views were equal to the first ones and got theirs back. No
  stage ran again. Sign-off's equivalence and gate-level checks read that
  file.
* The bench and mutants in the sign-off are those of ``dbbd63c``.

Not done
--------

This run is not a release, and its figures are not the README's: run 032
builds the tree stage's change from a clean clone.
