Clean build of the packed-array netlist to the routed block
===========================================================

A clone of commit ``84c9963`` in a fresh folder on a new machine, with an
empty build folder, and ``make signoff SIGNOFF_ARGS="-j 14 --record"``
pinned to eight cores. It repeats run 015, which the old machine's end cut
off. A CI dry run of the same commit (``.ci/run`` in another clone with an
empty HOME) passed beside it in about 40 minutes.

Stage times at 8 threads (global placement shared the machine with the CI
dry run)::

    synth 114 s, 2_1_floorplan 4.8 s, 2_2_scan 4.1 s, 2_3_pdn 10 s, 3_1_global_place 881 s,
    3_1_stitched 4.0 s, 3_2_detail_place 5.9 s, 3_3_place 101 s, 4_1_cts 207 s, 4_2_hold 46 s,
    5_1_grt 576 s, 5_2_route 5,523 s, 5_2_route.{slow,typical,fast}.spef 30 to 32 s each

Figures of the flow, at ss with its own parasitics:

=========================  ==================  ====================
Stage                      setup WNS / TNS     hold WNS
=========================  ==================  ====================
clock trees, repaired      met                 +0.05 ns (ss)
hold at ff                 --                  -0.54 to +0.10 ns
global route, before       -1.08 / -84.59 ns   +0.20 ns
global route, repaired     -0.07 / -0.11 ns    +0.20 ns
=========================  ==================  ====================

Synthesis gave 395,888 um2 of standard cells (2,088,656 um2 of SRAMs), and
45% utilization at the floorplan a core of 2,842.80 x 1,942.08 um at
(10.12, 19.04) in a die of 2,863.04 x 1,972.00 um. Detailed routing ended
with 0 violations and 2,925,307 um of wire; its antenna rounds left 0 nets.
The change stage read each corner's extraction of the routed block before
its repair as::

    worst slack max 0.28
    worst slack min -0.42

The rtl check of sign-off on the placed database (``signoff run
signoff/pignut_tde.toml --only rtl -D stage=3_3_place`` with its own
``--out``) passed, which run 011's netlist had failed on 312 registers::

    PASS  rtl          7 of 7 items passed, 832 s
    note: not a full proof: 1 of 17036 compare points rest on 20000 random cycles (u_ring.window_coarse[0])

The failure
-----------

The first change pass stopped after its repair::

    [WARNING DPL-0011] Padding check failed (1).
     u_dft/u_twiddle1/port0_mask_q\[2\]$_DFF_P__320
    [ERROR DPL-0033] detailed placement checks failed.
    Error: eco.tcl, 123 DPL-0033

The named cell is a tie cell from ``repair_tie_fanout``, which carries one
site of padding on each side (npc.2). The stage locked every cell that it
had not changed, tie cells included, and the legalizer keeps padding only
around cells that it may move, so it put a repaired cell against the locked
tie cell. Runs 009 to 014 had not met the case.

The fix, in ``e039fe2``: tie cells stay movable in the change stage, and
every cell whose place changed gets its nets routed again, as new and
resized cells do. Run 019 continues from this run's routed database and
extractions with that fix and the clock net changes of ``e199fe8``.
