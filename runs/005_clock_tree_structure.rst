Clock tree structure
====================

Four short runs of ``flow/scripts/cts.tcl`` on the placed database of the
run 002 netlist (before the phase fit's multiplier change and before the
scan chains were stitched), each read at ss_100C_1v60 with placement
parasitics. They decided the structure of the clock stage.

Clock muxes at their pins
-------------------------

In run 004 the port ``clk_core`` took 1.59 ns and its mux 1.26 ns before
any tree buffer, because the three clock muxes share ``scan_clk`` and the
placer put all three beside the east pins; ``clk_adc`` crossed the die
twice, from its pin in the west strip to the mux in the east and back::

     1    0.40    2.49    2.49 ^ clk_adc (in)
     1    0.01    1.10    3.59 ^ u_clocks/u_adc_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)

The stage now moves each mux to the first row above its own pin. The first
try left the muxes there only until the tree was built: the tree builder
moved each clock's driver to the middle of its sinks (``u_adc_mux`` from
(137.5, 19.0) to (1,209.5, 1,001.0) um, printed between the steps). The
muxes are now FIRM once legalized, and take ``mux2_8``.

A root buffer before the tree
-----------------------------

A ``clkbuf_16`` inserted beside each mux before the tree stopped the tree
builder from building below it: ``clk_adc``'s 600 registers hung on that
one buffer (2.41 pF), and ``clk_core`` got a chain of 30 delay buffers,
for a mean arrival of 9.3 ns. The buffer is now inserted after the tree,
on the net from the mux to the tree's first buffer, which the mux had
driven alone (0.35 pF, 0.96 ns).

SRAM clocks and clk_cfg
-----------------------

The ten SRAM clock pins are taken off before the tree and each joins the
nearest leaf buffer of the register tree after it (100 to 299 um away),
so the macro tree holds only the three clock gates. ``clk_cfg`` is then
delayed behind its mux by ``clkbuf_2`` steps until its mean arrival
reaches ``clk_core``'s: 12 buffers, 2.51 ns to 4.57 ns against 4.51 ns.

Figures
-------

=========================  ==============  ==================
Item                       run 004         this structure
=========================  ==============  ==================
clk_core mean arrival      --              4.51 ns
clk_core latest sink       7.75 ns         4.69 ns
clk_adc latest sink        6.72 ns         4.66 ns
hold buffers at ss         934             112 (129 stitched)
setup WNS after repair     -0.08 ns        -0.08 ns
=========================  ==============  ==================

The latest-sink figures are from ``scripts/clock_report.tcl``; clk_core's
skew is still 1.06 ns and clk_adc's 0.98 ns, and insertion misses the
3.5 and 3.0 ns targets. Most of what is left is the tree builder's own
balancing: eight delay buffers for ``clk_core`` (the gated branches take
the clock gate's delay) and 16 for ``clk_adc``.
