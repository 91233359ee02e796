Register names through synthesis (RTL change after the freeze)
================================================================

The reason
----------

Sign-off's rtl check in runs 008 and 011 failed its registers item::

    fail registers: 312 of 5608 registers' next states differ from the RTL: u_corr.accumulator[1][0], ...
    note: 28 registers of the final netlist have no partner: u_corr.accumulator[0][28], ...

The correlator's ``accumulator`` was declared as an unpacked array,
``logic [27:0] accumulator [LAGS]``. The slang front end turns such an array
into a memory, and synthesis maps the memory's 16 words to flops that it
names by its own word and bit order: the netlist held
``accumulator[0][0..223]`` and ``accumulator[1][0..223]`` where the RTL has
``accumulator[0..15][0..27]``. The function was right (gatesim 24 of 24 and
equiv passed in run 011); the names were not.

The change
----------

``rtl/correlator.sv``: ``logic [LAGS-1:0][27:0] accumulator``, packed. A
synthesis of that alone (``make floorplan`` at 4 threads) and
``signoff run signoff/pignut_tde.toml --only rtl -D stage=2_1_floorplan``
on its floorplan database passed the correlator but failed 256 registers
in the transform::

    fail registers: 256 of 5608 registers' next states differ from the RTL: u_dft.accumulator[0][10], ...

all of them in ``u_dft.product_carry[0..3]`` (26 bits a word) and
``u_dft.accumulator[0..3]`` (38 bits a word), which are also unpacked
arrays. The carry words have constant low bits, which synthesis removes
from the memory's words before it names the mapped flops, so the names
shift; the accumulators, whose next states read the carries, then differ
too. In run 011's synthesis these happened to line up.

``rtl/bin_transform.sv`` now packs ``product_sum``, ``product_carry``,
``accumulator`` and ``pipe_negate`` as well. Arrays that stay unpacked are
either wires (``rows``, ``level1`` to ``level3``, ``next_x`` and the like)
or registers that the rtl check already matched (``u_seq.slot_*``,
``u_fit.cordic_*``, ``u_corr.plus``, ``u_corr.minus``, the FIFO's
``storage``).

With both files, ``make floorplan`` at the pinned 8 threads and the same
``--only rtl`` run::

    FAIL  rtl          7 of 8 items passed, 169 s
            fail pending/registers: nothing fails under the pending row pignut_tde:rtl:registers: remove the row
            note: not a full proof: 1 of 17036 compare points rest on 20000 random cycles (u_ring.window_coarse[0])

so every register now matches, and the pending row is gone.
``signoff run --only design,bench,coverage,mutants -j 4`` on the changed
RTL: all four pass, with the same figures as run 011 (bench 18 of 18
items, frame cycles 17,329; lines 99.715%, branches 99.525%; mutants 28 of
30 and 14 of 20, the same eight survivors, whose line numbers moved with the added comments).

The new outline
---------------

The synthesis of the changed RTL (``synth_units.txt``):

===========================  ========  ========
Unit                         Run 011   Now
===========================  ========  ========
u_dft                        17,928    17,852
u_corr                       11,689    12,774
u_seq                        4,973     4,917
u_fit                        21,360    21,481
u_capture                    559       571
pignut_tde, macros included  60,356    61,442
===========================  ========  ========

The correlator grows by 1,085 cells (300 um2): the memory's read and
write multiplexers were mapped differently from the flops' own enables.
Cell area is 395,787 um2 (396,037 before). At 45% the floorplan stage gives
a core of 2,842.80 x 1,942.08 um at (10.12, 19.04) and a die of
2,863.04 x 1,972.00 um, so the east ends of the met5 straps, and with
them sign-off's east feed points, move from x = 2852.38 to 2851.92
(``make check-floorplan`` compares them).
