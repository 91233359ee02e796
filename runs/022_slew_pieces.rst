Slow nets in pieces after release 1.0
=====================================

Run 021 left 38 pins over the 0.75 ns slew limit at ss, on two nets (see
runs/021_release.rst). Commit ``2ebdb91``, on a branch, changes only the third
change pass. A slow net under 300 um of route now gets a driver with at least four
times the drive, since there the driver is too weak and not the wire, and a
longer one gets a buffer at least every 900 um along its route instead of one
halfway.

Run 022 started from a copy of run 021's build in a clean clone of
``2ebdb91``. The databases up to the second change pass were touched in
stage order, since no line that those stages run changed, and make rebuilt
the third pass, the trim stage, the final database and the GDS at 12
threads. On run 021's second-pass database the third pass now read::

    net u_fit/_00638_: driver u_fit/_35605_ resized from sky130_fd_sc_hd__o21ai_0 to sky130_fd_sc_hd__o21ai_2, 78 um of route
    net u_dft/net18813 (SIGNAL) split into 3 pieces along 3420 um of route
    drivers resized: 3
    nets split with sky130_fd_sc_hd__buf_8: 25

The trim stage again took out two of the falling-edge branch's three steps.
Sign-off's placement, slack, electrical and clocks groups on the new final
database read::

    PASS  placement    4 of 4 items passed
    PASS  slack        42 of 42 items passed
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst slew_split_719725/A 0.8942 ns (at most 0.75),
                 u_dft/slew_split_1519733/A 0.825 ns (at most 0.75)
    PASS  clocks       16 of 16 items passed

=========================  ===============  ===============
Figure                     run 021          run 022
=========================  ===============  ===============
slew over 0.75 ns at ss    38 pins          2 pins
setup, worst               +0.259 ns        +0.224 ns
hold, worst                +0.074 ns        +0.076 ns
clock-pin slew at tt       122.7 ps         122.7 ps
clk_adc port registers     0.646 before     0.336 ns from
                           the trim         the mean
=========================  ===============  ===============

The two pins left are inputs of split buffers whose incoming piece still
runs round the twiddle pair with its antenna diodes.

The whole ``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=022`` on that
build then read::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: u_dft/net18766 on met2 at
                 u_dft/product_carry[138]$_DFF_P_/D (ratio 2482.62, at most 400.00)
    SIGNOFF FAIL pignut_tde (not signed off): 25 passed; failed: antenna; open: electrical, sdc

``u_dft/net18766`` is one of the nets that the pass cut into three pieces.
The pass's two antenna rounds left it over the rule ("antenna round 2: 1
nets"), and the stage does not stop on a net left over, so the miss reached
sign-off. The change was reverted on main (``4a13b59``), so the flow is
release 1.0's again, which signs off OPEN. Bringing it back needs more
antenna rounds in the third pass, and a stop when a net is left over. Neither
was run. The own targets, hand-off views and model check of run 022 were
not waited for.
