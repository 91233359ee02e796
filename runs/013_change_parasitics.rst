Per-corner parasitics in the change stage
=========================================

The reason
----------

In run 011 the change stage read ``+0.08 ns`` of setup where sign-off read
``-0.401 ns``, and sign-off found 258 slew and 4 capacitance misses at ss
that the stage had not seen. The stage timed all three corners with one
extraction made with the platform's nominal rules, and sign-off extracts ss
with the kit's maximum RC rules, tt with the nominal and ff with the
minimum, with a resistance for each cut.

The change
----------

``flow/scripts/extract.tcl`` now runs once a corner (``RC_CORNER``) with the
kit's ``rules.openrcx.sky130A.{max,nom,min}.calibre`` and the kit's cut
resistances, and writes ``5_2_route.slow.spef`` and its two siblings.
``flow/scripts/eco.tcl`` reads each corner's own file, repairs slew and
capacitance with 30% and 20% margin, and buffers the ports in the first
pass only. These trials ran on a copy of run 011's routed database
(``5_2_route.odb``) at 4 threads, with the stage commands of the Makefile
run by hand in a scratch folder.

Trial 1: extraction only
------------------------

The stage read the routed block at ss as sign-off does::

    worst slack max -0.75
    worst slack min -0.11
    tns max -1.79

``repair_design`` found 1,880 slew and 30 capacitance violations, resized
1,652 cells and added 250 buffers; ``repair_timing`` reached +0.036 ns with
9 resizes, and hold was repaired with 222 buffers. 2,320 cells changed and
6,459 nets were routed again, then 125 and 8 nets took diodes in two
antenna rounds. ``signoff run --only slack,electrical`` on the result::

    fail setup/func/ss_100C_1v60: -5.8313 ns (at least 0), u_dft/product_first$_DFF_P_/Q to u_dft/accumulator[3][38]$_DFFE_PP_/D; 353 of 14361 endpoints miss
    fail setup/shift/ss_100C_1v60: -1.9261 ns (at least 0), scan_in[4] to u_capture/capture_data[12]$_DFF_N_/SCD; 2 of 14203 endpoints miss
    fail hold/func/ff_n40C_1v95: -0.010756 ns (at least 0), u_dft/u_twiddle1/port0_address_q[6]$_DFF_P_/Q to u_dft/index_a_even[4]$_DFFE_PP_/SCD
    fail slew/func/ss_100C_1v60: 1218 pins over; worst u_fit/_20820_/A 9.096 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 63 pins over; worst wire18488/X 489.3 fF (at most 81.49)

Much worse. The paths show why: the repair's new wire buffers were sized
for no load, for example ``u_capture/wire18460`` (``clkbuf_1``) driving
248 fF at 4.5 ns of slew, and ``u_capture/wire18630`` (``clkbuf_1``) on the
``scan_in[4]`` path. The log says it: ``EST-0027 no estimated parasitics.
Using wire load models``. Once the extraction is read, the repair has no
way to estimate a net that it makes or changes.

Trial 2: estimate first
-----------------------

``estimate_parasitics -placement`` ahead of the extraction: the extraction
still overrides every routed net (worst slack at ss -0.75 ns either way,
against +0.18 ns from the estimate alone), but the stage stopped::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 106 EST-0104

at the port buffers, after the clock pin moves. The first try of run 015's
change stage stopped the same way.

Trial 3: edits, estimate, extraction, repair
--------------------------------------------

The port buffers and clock pin moves now come before the estimate. The
stage up to ``repair_timing -setup`` (a shortened copy of the script, 6
threads)::

    routed, before the repair: worst slack max -0.75, min -0.11, tns max -1.79
    RSZ-0034 Found 1764 slew violations.   RSZ-0036 Found 30 capacitance violations.
    RSZ-0039 Resized 1547 instances.       RSZ-0038 Inserted 231 buffers in 357 nets.
    after repair_design: worst slack max -0.17
    after repair_timing: worst slack max 0.21

with no EST-0027 warning. 36 pins still read over the slew limit: the
``scan_clk`` port and ``clkbuf_0_scan_clk/A`` at 1.32 ns, which no buffer
drives, and the inputs of the leaf buffers ``clkbuf_leaf_34`` to ``_44``
of ``core_clk_regs`` at about 1.0 ns. Sign-off saw both in run 011 too,
among its 258 slew misses. The whole stage was not run this way as a trial;
run 015 runs it.
