First whole sign-off run
========================

``signoff run signoff/pignut_tde.toml -j 12 --record`` on the routed GDS of
run 007 (commit ``80e865c`` plus the sign-off configuration's new power
sources), both modes, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The run
took about 20 minutes; drc was the longest check (1,139 s).

A first start was stopped after a minute: the configuration still held the
power feed points of the old core, 2.76 um short of the new east edge.

Verdict::

    SIGNOFF FAIL pignut_tde (not signed off): 23 passed; failed: rtl, antenna, slack,
    clocks, electrical, constrained

Passed: lock, design, size, structure, bench, equiv, crossings, coverage
(99.71% lines, 99.53% branches), mutants (28/30, 14/20), gatesim (24 of 24,
after the bench fix of commit ``80e865c``), placement, grid, parasitics,
corners, macros, sdc, exceptions, power (106.58 mW), ir (0.34%, 6.1 mV),
routing (0 markers), drc (0), lvs, goals.

What failed, and the cause
--------------------------

=================  ==========================================================================  ===========================================
Check              Tool's line                                                                 Cause
=================  ==========================================================================  ===========================================
slack (setup)      -1.8404 ns, scan_lockup_5_1/Q to u_seq/res_data[8]$_SDFFCE_PP0P_/SCD         the func mode timed the lockup hand-over between two functional clocks; only the flow SDC excepted it
slack (hold)       -0.11369 ns at tt, port0_address_q[4] to u_dft/accumulator[1][8]/SCD         hold repaired at ss and ff after the tree only; the route moved it
antenna            u_dft/net11590 on met2 (ratio 1583.02, at most 400.00)                       left after the route stage's single antenna round
electrical         slew 724 pins at ss, worst 2.17 ns; capacitance 10 pins; port_buffers 131    antenna diodes after the last design repair; no port buffers in the flow
clocks             slew 334.77 ps at tt, u_seq/fit_start$_SDFF_PP0_/CLK                         one leaf clock pin behind a slow edge
constrained        8 inputs and 8 outputs with no delay in func: scan_in, scan_out              the func SDC gave the scan ports none
rtl                312 of 5,608 registers differ, 28 have no partner: u_corr.accumulator         synthesis names the bits of the unpacked accumulator array by memory word, not by lag
=================  ==========================================================================  ===========================================

The clock figures: mean register arrival at ss 4.40 ns on ``clk_core``,
4.42 ns on ``clk_cfg``, 3.68 ns on ``clk_adc``; ``clock_skew_ns`` 2.64 and
``clock_latency_ns`` 6.68 (``scan_clk`` in shift), port skew 0.21 ns.

Fixes that followed
-------------------

* The func SDC bounds the lockup hand-over by one ``clk_core`` period with
  no hold check, as the other crossings, and gives the scan ports a delay at
  ``clk_core`` with false paths from and to the functional clocks.
* A change stage on the routed database (run 009): port buffers, clock-net
  and design repair on extracted wires, setup, and hold at all three corners
  at once, then routing of the changed nets and antenna rounds.
* The accumulator's register names need the synthesis to keep register names
  (``splitnets`` and renaming before flop mapping); that is a new synthesis,
  which this pass does not make. The bench on the final netlist (gatesim,
  all 24 runs) and the netlist-to-netlist equivalence pass; the item stays
  in signoff/pending.
