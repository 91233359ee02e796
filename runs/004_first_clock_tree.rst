First clock trees
=================

``make cts`` (``flow/scripts/cts.tcl``) on the placed database of run 002:
TritonCTS with a ``clkbuf_16`` root, ``clkbuf_4`` to ``clkbuf_16`` and sink
clustering, then the flow SDC read again with propagated clocks,
``repair_design``, setup repair and hold repair with no margin beyond the
SDC's 50 ps, all at ss_100C_1v60 with placement parasitics. Stage time 79 s
on eight threads. This is the first look at the trees. It is not the
clock-tree stage of the sign-off pass, and the fast corner was not loaded.

The tool found the trees that the plan expects: ``core_clk`` with 1,672
free-running register sinks and 13 macro-class sinks (the ten SRAM clock
pins and the three clock gates), the three gated engine clocks (phase fit
1,284 sinks, transform 847, correlator 761), ``cfg_clk`` with 211 and
``adc_clk`` with 600, plus the 25 falling-edge capture registers behind
their inverter.

Figures
-------

================================  ================  ================
Item                              before repair     after repair
================================  ================  ================
worst setup slack, all clocks     -0.31 ns          -0.08 ns
setup TNS                         --                -0.28 ns
worst hold slack                  -4.13 ns          0.00 ns
hold endpoints repaired           541               934 buffers
================================  ================  ================

From ``report_clock_skew`` (the worst pair, with uncertainty and CRPR)::

    Clock clk_core
       7.75 source latency u_clocks/u_core_reset_sync/q$_DFF_P_/CLK ^
      -4.25 target latency u_dft/u_gate/u_cell/CLK ^
       3.56 setup skew
    Clock clk_adc
       6.38 source latency u_capture/pending_data[2]$_DFFE_PP_/CLK ^
      -5.35 target latency u_fifo/storage[2][2]$_DFFE_PP_/CLK ^
       1.06 setup skew

Diagnosis
---------

The stock tree misses both clock targets by far: insertion up to 7.75 ns
on ``clk_core`` against 3.5 ns, and about 3.3 ns of latency spread
against the 0.6 ns skew limit. The spread sits between the register tree
and the clock-gate inputs, which the tool balances as macro-class sinks
on a separate tree, and the reset synchronizer at the far end of the
register tree. The 934 hold buffers repaired the hold misses that this
spread made.

The next clock-tree run should put the clock gates and SRAM clock pins on
the register tree (as the sign-off notes advise for SRAMs), place the root
buffers at the south pins by script, and balance ``clk_cfg`` to the mean
``clk_core`` latency. Insertion, skew and hold buffers by cause are then
measured by the project's own scripts, which do not exist yet.
