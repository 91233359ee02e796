Tree stage with routing margins
===============================

Run 033 rebuilds run 032's block from the tree stage on, with the tree
stage and the global routes changed for clk_core's insertion and skew. It is
``make -j3 signoff SIGNOFF_ARGS=--record HANDOFF_RUN=033`` in a clone of
``1b6d75c`` at the pinned 12 threads, started at 19:48 on 2026-12-25 and not
stopped. Every input of the stages up to placement is byte for byte run
032's (``d4550de`` and ``1b6d75c`` differ there only in documents and
records), so the clone took run 032's synthesis, floorplan and placement
results, dated after its sources, and make started at the tree stage. The
placement is therefore run 032's, and the figures below compare two trees
on one placement.

Cause
-----

Run 032's record traced clk_core's latest sink, ``u_dft/product_sum[10]``,
to its trunk and spine. Read again on run 032's routed database with its
slow extraction:

* The one trunk inverter, ``clk_core_trunk_453``, drove both spines over
  2,587 um of route (0.489 pF), and its wire alone took 0.304 ns to
  ``clk_core_spine_451``, where the slew was 0.747 ns (0.815 ns at
  sign-off). The tree stage had estimated that net at 0.276 pF, since its
  cluster load counted the spines' span but not the wire back to the
  inverter beside the mux.
* The global router laid the clock nets partly on met1 and met2 despite
  the clock layers met3 to met5. At run 032's global route the trunk had
  707 um of met1 guides and 471 um of met2; its routed net in the final
  database had 75 um of met1 and 187 um of met2, ``clk_core_spine_451``'s
  305 um and 457 um, and ``u_dft_clock_unit_142``'s 391 um and 470 um.
  Those layers have 5.7 times met3's resistance per um.
* The unit inverter of ``u_dft`` drove 0.625 pF with no bound, at 0.663 ns
  of slew, and the branch and leaf behind it took 0.74 and 0.75 ns.

On run 032's 4_2_hold database, the first global route as the stage runs
it (with pin access, 7 threads) put the trunk on met1 for 707 um; with
``-resistance_aware`` it left 18 um on met1 and 18 um on met2, the pins'
own gcells, and ``clk_core_spine_451`` 24 um against 443 um, at the same
use of each layer (18.32% against 18.33%, no overflow, 3,924,057 um of
wire against 3,926,721 um). Holding the clock cells FIRM through the
stage's repair changed nothing, since the first route already held the
met1 pieces.

Mend
----

``67a9f9b`` and ``1b6d75c``:

* The tree stage estimates clock wires at 1.35 times the placement estimate,
  the detour of run 032's trunk and spine routes, for cutting, sizing and
  balancing alike. Each inverter level cuts with that detour, and the unit
  and trunk inverters count the wire to their fixed place.
* Each spine gets a trunk inverter of its own beside the mux, so no trunk
  net branches. A unit gets one unit inverter for each 0.45 pF of branches.
* A gated unit that stays more than 0.15 ns before the bound gets a clock
  buffer between its gate and its unit inverters, sized on the stand-ins'
  ladder (design review R37). Each unit inverter and then each branch
  inverter is sized on its own against the bound.
* Every size keeps the slew at its cell's loads within 0.55 ns at ss on the
  estimate, and the stage stops if any clock cell's loads see more than
  0.6 ns. The same check on run 032's tree stage database fails:
  ``worst slew at the loads of a clock cell: 0.680 ns, behind
  clk_core_free_282_unit_336``.
* Every global route of the flow is resistance-aware, and the global route
  stage reports the clock guides on met1 and met2 by tree level.

Trials
------

Each on run 032's placement, at 6 to 8 threads, through the tree stage, hold
at ff and global route; t2 also through detailed routing and the slow
extraction. Figures are the earliest and latest register clock arrival at
ss.

=====  ===============================================  ==================  ==================  ===================
Trial  Tree                                             tree stage          global route        routed
=====  ===============================================  ==================  ==================  ===================
t1     trunk per spine, detour in the cluster loads     3.016 to 3.492 ns   3.080 to 3.834 ns   --
t2     t1 with the wire estimate at 1.35 times          3.430 to 3.939 ns   3.175 to 3.749 ns   3.628 / 0.684 ns
t5     t2 with pads, inverters one by one, 0.5 ns       3.458 to 3.969 ns   3.177 to 3.909 ns   --
=====  ===============================================  ==================  ==================  ===================

t2's routed figures are the clock report's insertion and skew (midway
between early and late arrival); its clock cells' routed load slews were at
or below the tree stage's estimate, worst 0.554 ns on ``u_fit``'s unit
inverter (estimate 0.584 ns), and the trunk's far end 0.381 ns. In t5 the
0.5 ns budget kept ``u_dft``'s second unit inverter at ``clkinv_16``, which
loaded the latest unit's clock gate with 0.092 pF against 0.070 pF and put
it 0.16 ns later at global route; ``1b6d75c`` sets the budget to 0.55 ns,
which t2's routed slews leave 0.2 ns under the limit.

Flow
----

The tree stage took 537 s (run 032: 289 s), most of it in sizing 39 unit
and branch inverters one by one (12 took ``clkinv_8``). It built 555 clock
cells, with two trunk and two spine inverters for clk_core, one each for
clk_cfg and clk_adc, and two unit inverters each for u_dft, u_fit and two
free-running units, and the balancing then padded u_corr
(``clkdlybuf4s15_2``) and u_fit (``clkbuf_4``). At the tree stage clk_core's registers lay at
3.527 to 3.960 ns on the estimate with the detour, clk_cfg's at 3.651 to
3.739 ns, and the worst load slew of a clock cell was 0.544 ns
(``u_corr_clock_unit_69``).

At global route the trunk level had 55 um of met1 and of met2 guides for
its 8 pins, the spine level 186 and 338 um for 14 pins; routed, clk_core's
trunk nets have 3 um of met2 and none of met1, and ``clk_core_spine_458``
has 293 um of met1 and 259 um of met2 of its 1,726 um.

Stage times at 12 threads: tree stage 537 s, hold at ff 20 s, global route
283 s, detailed route 1,485 s, each extraction about 18 s, change passes
1,585, 554 and 352 s (3 drivers resized, no net split), falling-edge trim
143 s (no step: the capture registers lead clk_adc's mean by 0.245 ns),
final database and GDS 10 and 11 s. Setup at global route after repair was
-0.04 ns (run 032: -0.25 ns), and the first change pass read +0.19 ns before
its repair (run 032: -0.22 ns). Every pass ended with no routing violation;
the first took four antenna rounds (85, 3, 2, then 3 nets), the second one
(5 nets).

The clock report at ss on the routed block with the flow's slow extraction
(``5_2_route.slow.spef``):

=========================  ======  ========  ========
Target                     limit   run 032   run 033
=========================  ======  ========  ========
clk_core insertion         3.5     4.198     3.610
clk_core skew              0.6     1.079     0.581
clk_cfg insertion          3.5     3.159     3.313
clk_cfg skew               0.6     0.089     0.072
clk_adc insertion          3.0     2.415     2.659
clk_adc skew               0.6     0.091     0.358
core with cfg skew         0.6     1.128     0.581
=========================  ======  ========  ========

clk_core's latest sink is still ``u_dft/product_sum[10]``, its earliest
``u_fit/u_bin_store/port0_rdata[28]``. clk_adc's latest sinks are the
falling-edge capture registers, behind the stand-in that the tree stage
sized to ``clkdlybuf4s25_2`` for the shift paths.

Sign-off
--------

The whole ``signoff run --record`` in both modes at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95::

    FAIL  electrical   17 of 20 items passed, 197 s
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_fit/u_bin_store/u_macro/dout0[29] 27.65 fF (at most 27.56)
            fail capacitance/shift/ss_100C_1v60: 1 pins over; worst u_fit/u_bin_store/u_macro/dout0[29] 27.65 fF (at most 27.56)
            fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row pignut_tde:electrical:slew/*/ss_100C_1v60: remove the row
    PASS  clocks       16 of 16 items passed, 341 s
    PASS  drc          3 of 3 items passed, 1143 s
    PASS  lvs          11 of 11 items passed, 672 s
    figures: ... power_mw=102.24 period_ns=12.121 setup_slack_ns=0.071644 hold_slack_ns=0.10194 ...
    SIGNOFF FAIL pignut_tde (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

No pin is over the slew limit at any corner: the worst at ss is an SRAM
address pin at 0.570 ns, and clk_core's trunk no longer appears. The
clock-pin slew at tt is 123.85 ps. The one pin over its capacitance limit is
new: ``u_fit/u_bin_store/u_macro/dout0[29]`` drives 136 um of route, mostly
met4, and one antenna diode to its read-data register 62 um north, 27.65 fF
at ss against the macro's 27.56 fF (25.27 fF at tt, 23.07 fF at ff). The
change stage's capacitance repair, with its 20% margin on the flow's
extraction, did not buffer it. After the run the slew row was taken out of
signoff/pending and a row for this pin written with its cause; ``signoff run
--only electrical`` on the same build (its own output folder, 143 s) then
reads ``SIGNOFF PARTIAL pignut_tde (not signed off): 0 passed; open:
electrical``. ``--only lock,design`` passes with the new rows.

Setup's worst path at ss is ``u_fit/phase[1]`` to ``u_fit/cordic_x[2][22]``
(+0.072 ns); shift's is ``scan_in[7]`` to ``u_capture/capture_window``
(+1.028 ns). Hold is +0.102 ns, static IR drop 0.319% on VDD and 0.311% on
VSS, power on the workload at tt 102.24 mW.

The own targets (``own_targets.txt``), with sign-off's slow extraction, and
the figures listed before the pairing change (run 029) beside them:

=========================  ======  ========  ========  ========
Target                     limit   run 029   run 032   run 033
=========================  ======  ========  ========  ========
clk_core insertion         3.5     4.021     4.208     3.637
clk_core skew              0.6     1.094     1.045     0.644
core with cfg skew         0.6     1.094     1.135     0.644
clk_cfg insertion          3.5     3.078     3.164     3.320
clk_cfg skew               0.6     0.061     0.091     0.079
clk_adc insertion          3.0     2.306     2.411     2.658
clk_adc skew               0.6     0.329     0.099     0.369
hold buffers               8%      --        1.17%     0.79%
utilization, placed        45%     --        48.54%    48.49%
SRAM hold, four views      0.050   --        0.0500    0.0500
scan shift                 8 of 8  --        8 of 8    8 of 8
=========================  ======  ========  ========  ========

clk_core runs from 2.993 ns at ``u_dft/u_twiddle0/port0_rdata[21]`` to
3.637 ns at ``u_dft/product_sum[10]``, so both ends now lie in u_dft, whose
two unit inverters' subtrees spread 3.267 to 3.759 ns at global route where
the tree stage's estimate gave 3.621 to 3.969 ns. The latest sink's early
clock path at sign-off: mux 0.458 ns, trunk inverter and wire 0.420 ns,
spine inverter 0.436 ns, clock gate 0.644 ns, unit inverter and its 0.458 pF
net 0.614 ns (0.150 ns of wire), branch inverter and wire 0.647 ns, leaf
0.506 ns. clk_core's insertion and skew and the combined skew miss their
targets by 0.137 and 0.044 ns, and their rows in signoff/pending hold run
033's figures. clk_adc's skew rose from 0.099 to 0.369 ns, within its
target: its latest sinks are the falling-edge capture registers, whose
stand-in the tree stage slowed for the shift paths.

``OWN_TARGETS PASS``. Mutants: 27 of 30 and 15 of 20, the same survivors (9,
10, 18, 96, 97, 99, 105, 106). The hand-off views, their LEF check and their
SDC checks pass, and ``CHECK_MODELS PASS`` at ss, tt and ff.

Handling
--------

The clone took run 032's placement-stage reports but not
``scan_chains.txt``, which the stitch stage writes, so the first
``own-targets`` stopped (``own_targets: missing .../scan_chains.txt``), and
the hand-off and model check after it failed for want of its reports. The
file was copied from run 032's build (the same stage on the same inputs),
and ``make own-targets``, ``make -j4 handoff HANDOFF_RUN=033`` and ``make
check-models`` were run again in the clone; the make's own exit was 2 after
6,224 s. The manifest names ``1b6d75c`` as "not clean, 2 changed or
untracked paths": runs/signoff.csv as ``--record`` wrote it, and
signoff/pending, copied into the clone with the new rows before the
hand-off ran.

A first start of this run from ``67a9f9b`` (slew budget 0.5 ns) was stopped
in its tree stage after trial t5 showed the budget's cost, and restarted
from ``1b6d75c``.

Not done
--------

``--release`` was not run, since the sign-off fails. The capacitance pin was
not mended: a buffer beside the macro pin needs a scripted change on the
routed database and another sign-off. The integration notes were not redone
from these views.
