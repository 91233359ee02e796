Release 1.1 run, cut off in the third change pass
=================================================

Run 027 was ``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=027`` from a
clean clone of ``75d53c2`` at the pinned 12 threads, with an empty build
folder, started at 20:22 on 2026-12-24. Its machine was shut down at about
00:30 while the third change pass (``5_5_slew``) ran, and its build folder
went with it. The figures below are those read from its logs and databases
while it ran; none of its files remain, so nothing here can be read again.

Same block as run 026
---------------------

Through detailed routing the run repeated run 026 exactly: the same md5 of
``3_3_place.odb`` and of ``5_2_route.odb``, the same tree stage unit lines,
global routing at -0.08 ns of setup (TNS -0.24 ns) and +0.13 ns of hold at
ss after its repair, and the same routed SPEF content. Run 026's routed
clock figures therefore hold for this build (``clk_core`` 4.002 ns with
1.082 ns of skew, ``clk_cfg`` 3.065 ns, ``clk_adc`` 2.306 ns with 0.323 ns,
``clk_core`` with ``clk_cfg`` 1.082 ns).

Stage times at 12 threads: synthesis 74 s, global placement 600 s, tree
stage 324 s, global route about 308 s, detailed route about 87 min.

Change stage
------------

First pass (``5_3_eco``), 4,492 s: before its repair +0.17 ns of setup and
-0.19 ns of hold over the three corners; 2,406 cells changed and 6,671 nets
routed again; antenna rounds on 64, then 3, then 1 net, and detailed routing
to no violation.

Second pass (``5_4_eco``), 3,225 s: before its repair +0.38 ns of setup and
-0.05 ns of hold; 338 cells changed and 939 nets routed again. Detailed
routing began at 6,372 violations and stopped at its 24-iteration limit
with 29 left (18 shorts, 11 metal spacing on met1 and met2), all in one
spot at x 99 to 107 um, y 1,034 to 1,041 um among ``u_capture`` timebase
nets in the west strip. Its first antenna round then had 6 nets.

The cause read off ``5_4_eco.odb`` with a bin density script: the
``clk_adc`` domain that global placement moves into the west strip is
legalized at 100% to 130% of bin area at x 120 to 140 um, y 1,000 to
1,080 um, with 436 ``u_capture`` cells there. The move keeps each cell's
height and scales only its distance from the strip's west edge, so cells
that stood at one height east of the strip land in the same few rows. What
the third pass made of the 29 violations was not seen.

``clk_core``'s latest sink, stage by stage
------------------------------------------

Run 026's record put ``clk_core``'s latest sink at the end of a long leaf
wire. That was wrong. The launch path to
``u_dft/u_twiddle0/port1_address_pin[0]`` on the routed block with the
flow's slow extraction and the 5% late derate (4.210 ns; the clock report's
4.002 ns has no derate), against the specification's budget table (section
Clocks, in ns):

=====================================  =====  ======  ===============================
Stage                                  delay  budget  driver and load
=====================================  =====  ======  ===============================
pin and mux                            0.433  0.35
trunk ``clkinv_16``                    0.340  0.50
spine ``clkinv_16``                    0.864  0.75    3 unit heads up to 770 um apart, 0.369 pF
unit head (stand-in ``clkbuf_2``)      0.617  0.40    ``clk_core_free_284``
unit and branch ``clkinv_16``          1.397  1.00    unit inverter drives 0.683 pF, slew 0.725 ns
leaf ``clkbuf_16``                     0.559  0.45    14 sinks, 0.116 pF, a short leaf
total                                  4.210  3.45
=====================================  =====  ======  ===============================

The overrun lies in the spine, which drives three unit heads spread over
770 um, in the stand-in head, which the tree stage sizes down to
``clkbuf_2`` to balance the units by delay, and in the unit inverter, whose
0.683 pF gives a 0.725 ns slew into the branches. From global route to the
routed block the spine grew from 0.610 to 0.782 ns on the capture side, and
the unit and branch stages grew as well. The leaf is short.

Two tree trials on run 026's placement
--------------------------------------

Both were built at 3 threads in a scratch folder with an uncommitted tree
stage, and neither was kept:

* C1: each unit inverter split by load, and 8 free-running units instead of
  4. The tree stage's bound rose to 3.731 ns (run 026: 3.562 ns), so it was
  stopped at the tree stage.
* C2: the unit inverters split by load, 4 free-running units and a spine
  load limit of 0.30 pF. Bound 3.562 ns. At global route ``clk_core`` read
  3.770 ns with 0.696 ns of skew and 0.715 ns with ``clk_cfg``, and setup
  -0.77 ns (TNS -6.19 ns), worse than run 026 (3.703, 0.627, 0.630 ns and
  -0.08 ns).

The cause of both: the tree stage's cluster load counts the sinks' pins and
the cluster's own wire but not the wire from the driver to the cluster, so
more and smaller clusters move load onto the driving wire, which the
estimate then misses. The next attempt counts that distance in each
cluster's load and cuts the spine by distance.

Not done
--------

* The run did not finish: its third change pass, the trim, the GDS, the
  whole sign-off, the own targets, the hand-off views, the model check and
  the ``--release`` run were not reached or were lost with the machine.
* The west strip's packing was not fixed in this run.
