Scan chains
===========

``flow/scripts/stitch.tcl`` on the globally placed database of the run 002
netlist, then the later stages on the stitched result.

Stitching
---------

Eight chains of 674 to 675 flops, each running through the falling-edge
capture registers (3 or 4), ``clk_adc`` (74 or 75), ``clk_core`` with its
gated branches (570 or 571) and ``clk_cfg`` (26 or 27), with a lockup latch
at each of the two domain changes: 16 ``dlxtn_1`` latches, each within
19.7 um of the flop that feeds it. All 5,399 SCE pins join ``scan_en``.
The stage takes 2.5 s; detailed placement afterwards is clean and moves
nothing further than it did before stitching (457.2 um). The chains add
about 179 mm of wire, 8% of the placed wire length; each starts with a
hop of about 3.1 mm from its ``scan_in`` pin in the south-east to the west
strip, since the falling-edge registers head the chains.

Constraints that followed
-------------------------

With ``scan_en`` left free in the flow, the flow timed the hand-over at
each lockup latch between two functional clocks (clk_adc to clk_core
-2.85 ns, clk_core to clk_cfg -2.25 ns), and ``scan_en`` into the
falling-edge registers at -2.31 ns.

* A false path from the functional clocks to every SCD pin removed the
  first, but with 5,399 pins in one exception the clock stage's timing
  updates took over eight minutes where they had taken seconds. It now
  runs from the functional clocks through the 16 latch outputs.
* A false path from ``scan_en`` left its 5,402 endpoints unconstrained,
  which ``scripts/check_design.tcl`` failed. ``scan_en`` now has a
  two-period multicycle path: it changes only with ``scan_clk`` stopped,
  which the interface specification now states.

The chain head after the tree
-----------------------------

After the clock tree, ``scan_in`` into the falling-edge registers missed
by 2.03 ns: the input budget counts from the mean ``scan_clk`` arrival
(8.62 ns, at a ``clk_core`` register in the east), and the falling-edge
branch behind the west-strip inverter arrives at 6.13 ns after the falling
edge::

                         16.00   24.62 v input external delay
                                 26.40   data arrival time
                                 24.37   data required time
                                 -2.03   slack (VIOLATED)

The clock stage now delays that branch with ``clkdlybuf4s50_1`` steps
until those paths meet with 0.3 ns to spare. Three steps gave +0.85 ns,
and setup after repair went from -1.35 ns (TNS -10.72 ns) to -0.09 ns
(TNS -0.26 ns).
