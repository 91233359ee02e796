Change stage and sign-off on the packed-array netlist
=====================================================

Run 017's clone of ``84c9963`` was copied, with its build folder through
the routed database and the three extractions (``5_2_route.odb`` and
``5_2_route.{slow,typical,fast}.spef``), into a new folder and moved to the
commit under test. The checkout's files were dated before the copied build
and the change stage's script after it, so that ``make signoff`` redid only
the change stage and what follows it. The stages before it are the same
files in both commits. Pinned to eight cores at 8 threads.

First try: split clock nets (``e039fe2``)
------------------------------------------

The change stage read the slow corner's extraction before its edits and
gave six nets driven by a clock buffer a second driver for their far loads::

    clock net clknet_4_6__leaf_core_clk_regs: 8 of 15 loads to a second driver, slew was 0.738 ns
    clock net clknet_3_2__leaf_u_dft\/gated_clk: 6 of 13 loads to a second driver, slew was 1.975 ns
    clock net clknet_1_1_0_cfg_clk: 4 of 8 loads to a second driver, slew was 0.651 ns

(and three more, one of them a data net that the route stage's repair had
buffered with a ``clkbuf`` cell). Before the repair the stage read setup
+0.28 ns and hold -0.77 ns. ``repair_design`` then ran for 27 minutes and
stopped::

        0 |     +0.0% |       0 |       0 |             0 |     74080
    Command terminated by signal 11

The second drivers were made with database calls (``odb::dbInst_create``)
after the extraction had been read, which the resizer had not seen made;
that is the likely cause, but it was not isolated. Commit ``43c6fa4`` takes
the split out. The clock leaf inputs that it was meant to mend stay open.

Second try: without the split (``43c6fa4``)
-------------------------------------------

The same stop, in the same place, after 27 minutes::

        0 |     +0.0% |       0 |       0 |             0 |     74074
    Command terminated by signal 11

A stack trace of a third try, taken with ``gdb -p`` while it ran, showed
the cause: ``sta::Levelize::visit`` calling itself through hundreds of
frames, the timer's incremental levelization after a netlist change, which
recurses once a level. The process had the default 8 MB stack. Commit
``8895371`` runs every flow stage under ``ulimit -s unlimited``.

Third try: 30% slew margin (``e4c1571``)
-----------------------------------------

Two tries with the stack limit lifted, one with the scan_clk pin buffer and
one without, both stayed in that levelization for over 20 minutes inside
the first ``repair_design`` and were stopped. Both had the 50% slew margin
of ``e199fe8``. A third, with the margin back at 30% and everything else
as in ``8895371`` (movable tie cells, the scan_clk pin buffer), passed the
repair in a few minutes::

        0 |     +0.0% |       0 |       0 |             0 |     74074
    final |     +0.3% |    1476 |     253 |           331 |         0
    changed cells: 2007, nets routed again: 5924

Setup was met before the repair (+0.28 ns at ss with the slow extraction),
and the hold repair added 86 buffers (its table went from -0.561 ns to
+0.100 ns). The placement
check passed with the tie cells movable. The clone's ``eco.tcl`` was then
replaced by ``e4c1571``'s, which differs from the file that the first pass
ran only in a comment.

The third try's first pass then routed its 5,924 changed nets in 4,253 s
(0 violations) and mended antennas in two rounds (91 nets, then 9, then 1
left), but stopped on its last lines without writing its database::

    Error: eco.tcl, 194 invalid command name "_routed]}"

The stage script had been replaced while the pass ran, with ``e4c1571``'s
copy, whose reflowed comment moved the later lines, and OpenROAD reads a
script as it goes. The replacement was the cause, not the script: no
running stage's script is to be edited again.

Fourth try
----------

The clone was moved to ``a30cb17`` (the same flow files as ``e4c1571``)
and ``make signoff`` started again from the change stage, this time at 14
threads (``NUM_CORES=14``) on 14 cores, since at 8 threads the change stage
and sign-off could not finish before the session's end. Its figures are
therefore not comparable run for run with the 8-thread stages before it.

The fourth try's first pass wrote its database in 2,621 s. The second pass
read, with each corner's extraction of the first pass's routes::

    worst slack max 0.29
    worst slack min 0.02
    tns max 0.00
    changed cells: 315, nets routed again: 911
    antenna round 1: 14 nets

Sign-off of the fourth try
--------------------------

The second pass took 1,835 s. ``signoff run signoff/pignut_tde.toml -j 14
--record`` on the final database ended::

    SIGNOFF FAIL pignut_tde (not signed off): 25 passed; failed: slack, clocks, electrical
    figures: synth_cells=61497 cell_area_um2=5.4992e+05 power_mw=106.77 setup_slack_ns=0.30325 hold_slack_ns=0.095482

Setup is met (+0.303 ns), hold is met (+0.095 ns), and rtl, equiv, gatesim,
routing, antenna and IR pass. Still failing: slew (117 pins at ss, worst
1.819 ns at antenna diodes), clock slew at tt (612 ps at
``u_capture/coarse_count[35]``, 11 pins), and two signoff/pending rows
(setup and capacitance) under which nothing fails any more, which have to
be removed. The README's figures were not updated from this run before the
session ended.
