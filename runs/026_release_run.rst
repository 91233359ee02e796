Release 1.1 run
===============

Run 026 is ``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=026`` from a
clean clone of ``54203cf`` at the pinned 12 threads, with an empty build
folder. It carries the twiddle channel, the moved ``clk_adc`` domain, the
flow's own clock trees, the change stage that holds the clock nets and
repeats antenna repair, the SRAM hold rule as clock pin uncertainty and the
restart-gap bench check (runs 023 to 025).

The make stopped once. The first change pass failed at once::

    clock nets held: 561
    [ERROR RSZ-3003] insertBufferAfterDriver: Failed to insert buffer after driver for net scan_clk

The clock ports' nets carry the CLOCK type as well, and the stage held them,
so the first pass could not buffer the ``scan_clk`` pin. Commit ``13b93be``
holds only the clock nets inside the block. It changes the change stage and
nothing that an earlier stage runs, so the clone pulled it and make went on
from the first change pass at 18:52. The run is therefore not the single
uninterrupted build that a release needs, and release 1.1 is not declared.

Stage times at 12 threads: synthesis 82 s, global placement 598 s, tree
stage 338 s, global route 309 s, detailed route 5,204 s (27 iterations to no
violation, then three antenna rounds that left one net for the change stage).

Tree stage
----------

The units of ``clk_core`` took these heads (latest arrivals with the late
derate, from the stage's log)::

    unit u_corr/u_gate/u_cell   u_corr_clock_unit_69 takes clkinv_8:     3.204 to 3.235 ns against the bound 3.562
    unit u_dft/u_gate/u_cell    u_dft_clock_unit_145 takes clkinv_16:    3.296 to 3.474 ns
    unit u_fit/u_gate/u_cell    u_fit_clock_unit_282 takes clkinv_16:    3.394 to 3.534 ns
    clk_cfg's second delay buffer clk_cfg_delay_550 takes clkbuf_2
    unit clk_cfg_free_456       takes clkdlybuf4s50_2:                   3.199 to 3.262 ns
    unit clk_core_free_283      takes clkbuf_4:                          3.247 to 3.562 ns
    unit clk_core_free_284      takes clkbuf_2:                          3.299 to 3.558 ns
    unit clk_core_free_285      takes clkdlybuf4s25_2:                   3.167 to 3.255 ns
    unit clk_core_free_286      takes clkdlybuf4s25_2:                   3.244 to 3.275 ns

Clock report
------------

``scripts/clock_report.tcl`` at ss, in ns, on the global routes and on the
routed block with the flow's extraction at maximum RC (``5_2_route.slow.spef``):

=========================  ============  ============
Target                     global route  routed
=========================  ============  ============
clk_core insertion (3.5)   3.703         4.002
clk_core skew (0.6)        0.627         1.082
clk_cfg insertion (3.5)    3.136         3.065
clk_cfg skew (0.6)         0.063         0.061
clk_adc insertion (3.0)    2.399         2.306
clk_adc skew (0.6)         0.295         0.323
core with cfg skew (0.6)   0.630         1.082
=========================  ============  ============

Global routing had no overflow and ended at -0.08 ns of setup (TNS
-0.24 ns) and +0.13 ns of hold at ss after its repair.

``clk_cfg`` and ``clk_adc`` meet their targets. ``clk_core``'s mean is
3.339 ns, but its routed latest sink, ``u_dft/u_twiddle0/port1_address_pin[0]``,
reads 4.002 ns, against 3.703 ns at global route. That register drives a
twiddle SRAM address pin and lies at the macro's north edge, so a leaf cut
by count and load at the tree stage left it at the end of a long leaf wire,
which the routes lengthen. The far-register step moves only registers over
150 um from their leaf.

Correction: that cause is wrong. Run 027's record gives the path stage by
stage; the leaf is short, and the overrun lies in the spine, the unit head
and the unit inverter.

Release 1.0's rise
------------------

In release 1.0 ``clk_core`` rose from 4.194 ns on the routed block to
4.619 ns at sign-off. The clock report on each of run 021's
stage databases with that stage's own extraction at ss::

    5_2_route       clk_core 3.446 to 4.194   clk_cfg 3.532 to 3.774   clk_adc 2.406 to 3.200
    5_3_eco         clk_core 3.979 to 4.650   clk_cfg 3.788 to 4.031   clk_adc 2.283 to 3.687
    5_4_eco         clk_core 3.962 to 4.620   clk_cfg 3.786 to 4.030   clk_adc 2.506 to 3.861
    5_5_slew        clk_core 3.963 to 4.617   clk_cfg 3.787 to 4.363   clk_adc 2.507 to 3.846
    sign-off        clk_core 3.966 to 4.619   clk_cfg 3.787 to 4.363   clk_adc 2.507 to 3.846

The whole rise came from the change stage, 0.456 ns in its first pass
(clock net repair and registers moved off branch nets) and the far-register
buffer in the third. Fill and sign-off's extraction added 0.002 ns. The change
stage now holds the clock nets, so the routed block's figure is expected to
forecast sign-off's. Run 026 has not reached sign-off to show it.

Change stage
------------

At 19:57 the first change pass was in its antenna rounds. Its log read, on
the routed block with the flow's extractions at the three corners before its
repair, and after it::

    clock nets held: 557
    worst slack max 0.17
    worst slack min -0.19
    tns max 0.00
    changed cells: 2406, nets routed again: 6671
    antenna round 1: 64 nets

Not done
--------

* The change stage, the trim, the GDS, the whole sign-off, the own targets,
  the hand-off views, the model check and the ``--release`` run of run 026
  had not finished when this record was written (see the README for what
  the run reached).
* ``clk_core``'s far leaf sink is not fixed.
