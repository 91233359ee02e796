SRAM hold margin as clock pin uncertainty
==========================================

At ss and ff every SRAM input pin must have a hold requirement of at least
zero plus the 50 ps hold uncertainty, because the view's -0.056 ns hold time
is characterized at tt only. Release 1.0 wrote this as an early check derate
of 0 on the SRAMs at ss and ff in the functional constraints. Sign-off's sdc
check read that derate as help ("the derate helps, by 100%"), so the item
stood in signoff/pending as a tool row, and CI could run no early sign-off.
The shift constraints kept the derate at 1.0 with no margin, so their SRAM
inputs had a requirement of -0.006 ns at ss and ff.

The constraints now keep the early check derate at 1.0 in both modes and
raise the hold uncertainty of the SRAM clock pins instead. The timer forms
the requirement as the derated hold time plus the uncertainty, and the
SDC's check ratios (2.97 at ss, 0.82 at ff) go into the late check derate
only, which times setup. The hold time is therefore -0.056 x 1.0 at both
corners, and the uncertainty must be 0.050 + 0.056 = 0.106 ns. At tt the
pins keep 0.050 ns. A pin's uncertainty replaces its clock's, so the pins
get a setup uncertainty as well.

Everything below ran on a copy of run 021's build, with signoff 1.6d at
four threads. No flow stage was rebuilt.

Sign-off
--------

With clk_core's 0.364 ns of setup uncertainty on the pins, ``signoff run
signoff/pignut_tde.toml --only sdc,timing`` read::

    FAIL  sdc          22 of 23 items passed, 324 s
            fail uncertainty/func: clk_adc setup: 0.364 ns (above 0 and at least 0.48); clk_cfg setup: 0.364 ns (above 0 and at least 0.728)
            note: nothing fails under the pending row pignut_tde:sdc:derate/* in signoff 1.6d: remove the row if its fault is mended

The check holds a pin's uncertainty to the limit of every clock of the mode,
although only clk_core reaches the SRAM clock pins. The pins now take
clk_cfg's 0.728 ns in ``func``, and 1.2 ns (scan_clk) in ``shift`` and in
the flow's constraints. With that and the tool row removed, the same command
read, in 313 s::

    PASS  slack        42 of 42 items passed, 202 s
    PASS  clocks       16 of 16 items passed, 311 s
    PASS  constrained  19 of 19 items passed, 311 s
    PASS  exceptions   3 of 3 items passed, 311 s
    PASS  sdc          23 of 23 items passed, 311 s
    SIGNOFF PARTIAL pignut_tde (not signed off): 7 passed; open: electrical; not run: lock, design, ...

The electrical group stays open on the 38 slew pins of signoff/pending.

Figures
-------

Worst slack at the SRAM input pins, from sign-off's endpoint tables
(``timing/MODE/CORNER/sta.tsv``) of run 021 and of the run above:

===========================  ===========  ===========  ====================================
SRAM input pins              run 021      run 024      Change
===========================  ===========  ===========  ====================================
hold, func, ss               +0.4740 ns   +0.4740 ns   none at any of the 394 pins
hold, func, ff               +0.1059 ns   +0.1059 ns   none
hold, shift, ss              +0.5300 ns   +0.4740 ns   -0.056 ns at each of the 384 pins
hold, shift, ff              +0.1619 ns   +0.1059 ns   -0.056 ns at each pin
setup, func, ss              +8.1275 ns   +7.7635 ns   -0.364 ns at each pin
setup, shift, ss             +35.1705 ns  +35.1705 ns  none
===========================  ===========  ===========  ====================================

The worst hold pin is ``u_ring/u_slot3/u_macro/addr0[0]`` at ss and
``u_ring/u_slot3/u_macro/web0`` at ff in both modes, and the worst setup pin
is ``u_ring/u_slot0/u_macro/web0``. In ``func`` the requirement was
0.050 ns already, so no hold slack moved. No SRAM pin went negative, and the
block's worst slacks are those of run 021 (setup +0.259 ns, hold
+0.074 ns).

``report_checks`` at ``u_ring/u_slot3/u_macro/addr0[0]`` in ``func``, on
run 021's database with sign-off's extraction, gives at ss with release
1.0's constraints::

    Path Type: min
       0.0500    4.5173   clock uncertainty
       0.0000    4.2318   library hold time
                 0.4740   slack (MET)
    Path Type: max
      -0.3640   15.7956   clock uncertainty
                10.4813   slack (MET)

and with the new ones::

    Path Type: min
       0.1060    4.5733   clock uncertainty
      -0.0560    4.2318   library hold time
                 0.4740   slack (MET)
    Path Type: max
      -0.7280   15.4316   clock uncertainty
                10.1173   slack (MET)

At ff, release 1.0's constraints::

    Path Type: min
       0.0500    1.7234   clock uncertainty
       0.0000    1.6188   library hold time
                 0.1071   slack (MET)
    Path Type: max
      -0.3640   13.2709   clock uncertainty
                11.3496   slack (MET)

and the new ones::

    Path Type: min
       0.1060    1.7794   clock uncertainty
      -0.0560    1.6188   library hold time
                 0.1071   slack (MET)
    Path Type: max
      -0.7280   12.9069   clock uncertainty
                10.9856   slack (MET)

Own checks
----------

``scripts/sram_hold.tcl`` now reads the hold time and the uncertainty of
each SRAM input pin's worst hold path. On run 021's final database it gives
0.0500 ns at all 394 pins in ``func`` and all 384 in ``shift``, at ss and
ff, and -0.0060 ns at tt. With release 1.0's shift constraints it read
``sram_hold_requirement_shift_slow -0.0060 >=0.050 MISS`` and exited 1.

The hand-off constraints were written and merged from run 021's final
database by ``flow/scripts/handoff_sdc.tcl`` and ``handoff_merge_sdc.tcl``
at every mode and corner. ``scripts/check_handoff_sdc.sh``, which now also
compares the worst slack at the SRAM input pins, passed all six, within
0.006 ps. A hand-off ``func`` SDC without the pins' 0.106 ns lines failed
it at ss with "sram hold: 0.580022 against 0.474022".

``make early``, the new end of CI's flow job, ran the early sign-off on run
021's ``3_2_detail_place.odb`` in 64 s: ``SIGNOFF PARTIAL pignut_tde (not
signed off): 5 passed``. In a scratch copy with release 1.0's functional
constraints it read ``fail derate/func: ... the derate helps, by 100%`` and
``SIGNOFF FAIL``, and make stopped with exit 2. ``scripts/check_design.tcl``
read the flow, func and shift constraints on the same database without a
warning.

Not run: any flow stage, so the flow's hold repair has not yet seen the SRAM
pins' margin; the whole ``make signoff``; ``make own-targets`` end to end;
the hand-off models and ``make check-models``; and ``make ci`` in a clean
clone.
