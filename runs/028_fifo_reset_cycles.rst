Resets in each cycle of the FIFO crossing
=========================================

The reset_phase run asserts each reset in each cycle of a descriptor
transfer, a table write and a table read, but no run asserted one while a
window word crossed the FIFO from ``clk_adc`` to ``clk_core``. Run 023 tried
such a sequence on a scratch build and left it out of the bench, so the rule
that the resets are tested in each cycle of a transfer between clocks was
still open for the crossing that carries the samples.

The span of the sweep comes from the RTL. A word is written into the FIFO at
the third ``clk_adc`` edge after the edge that launches it (Specification,
Windows). Call the ``clk_core`` cycle that holds the write cycle 0 and its
closing edge c1. The read side's two-stage ``sync_cell`` takes the write
pointer at c1 and c2, ``read_valid`` shows the word at c3, the ring pops it
at c4 and writes it into the slot at c5. The popped read pointer then passes
two ``clk_adc`` stages and the full flag, at most 48 ns, so it is back on the
write side before c8. A reset clears the write side at once and the read side
at the third ``clk_core`` edge after the pin (Specification, Minimum length).
Assertions in cycles -2 to 7 therefore clear the write side before the write
and until the pointer's return, and the read side at every edge from c1 to
c10, which covers each register that the word and its pointers pass.

The new step, ``crossing_resets``, runs in the reset_phase run after the
stopped ``clk_adc`` step, and alone as ``+test=crossing_resets``. Each step
offers a workload frame, places the reset at a random point inside the
chosen cycle, counted from the ``clk_adc`` edge that launched the window, and
holds it for the specification's 200 ns. The next descriptor is offered as
the reset ends. After a first-word reset it is armed while the rest of the
cut window streams through the FIFO, so a stale word that started or entered
its fill would change its result. A window cut at its first word is 64
words long, which runs past the release and fills the FIFO about three
times over.

=====================  ==========  ======  =========================================================
Reset                  Word        Steps   What each step checks
=====================  ==========  ======  =========================================================
rst_adc_n              first       10      the cut frame completes with the aborted flag, a
                                           window-error probe then gives its flag and exact coarse
                                           count, and WINDOW_DISCARDS does not move (Interface,
                                           sections Resets and Descriptors and windows)
rst_adc_n              512th       10      as above
rst_core_n             first       10      the cut frame gives no result, then a probe as above; in
                                           one step, drawn from the run's seed, a workload frame
                                           whose estimate matches the model instead
rst_core_n             512th       10      the cut frame gives no result, then a probe
both together          first       10      as for rst_core_n alone, which takes precedence in the
                                           core
=====================  ==========  ======  =========================================================

Both resets together are not swept at the 512th word. There they drop the
same words as ``rst_core_n`` alone, and the ten steps would cost about 15,000
cycles. Only ``rst_core_n`` lets words of the cut window reach the FIFO after
the release, so the workload frame follows one of its steps. A frame after
an ``rst_adc_n`` step as well cost 17,366 cycles in a first version and was
taken out.

Bad input
---------

A scratch copy of the RTL, not committed, flushed the FIFO write side with
``rst_adc_n`` alone, so that ``rst_core_n`` cleared only the read side. The
bench was built against it outside sign-off and ran ``+test=reset_phase``.
Every earlier step of that run passed, as did the ``rst_adc_n`` part of the
sweep. The first ``rst_core_n`` step failed::

    RESULT 101 id 146b time 0000000000000000 qual 1000 at cycle 85601: MISMATCH (model window error, time ffffffffffff0000 qual 4000)
    BENCH FAIL 30 misses, the first: result id 146b: expected 146bffffffffffff00004000 (window error), seen 146b00000000000000001000

The read side, cleared to zero while the write side kept its pointer, took
old words out of the FIFO's storage again, and the armed probe took them as a
window that ended short. Its aborted result left three cycles before its own
window reached the pin (hence the expected TIME of all ones, the bench's mark
for a coarse count not yet known). Each later step then found
WINDOW_DISCARDS one higher.

The other eleven runs also ran on that build. The pairing run failed as
well, in its step that starts a window while ``rst_core_n`` is asserted,
where the probe after the release took that window instead of its own (5
misses). The other ten passed. The bench therefore caught this fault
before, but the reset_phase run did not until the sweep.

Figures
-------

Before, on ``75d53c2``, and after, on ``d5ff16f``, each ``signoff run`` with
its own output folder::

    before  signoff run signoff/pignut_tde.toml --only design,bench -j 2   design 14 of 14, bench 18 of 18, bench_frame_cycles 17329
                                                                           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    after   signoff run signoff/pignut_tde.toml --only design,bench -j 2   design 14 of 14, bench 18 of 18, bench_frame_cycles 17329
                                                                           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    after   signoff run signoff/pignut_tde.toml --only mutants -j 2        all 28 of 30 caught (2 others proved equivalent), control 15 of 20
    after   signoff run signoff/pignut_tde.toml --only coverage -j 2       lines 99.715 % (1399 of 1403), branches 99.525 % (629 of 632)

The machine was shared with a layout run, so the wall times moved with its
load. The two builds' twelve runs were therefore repeated back to back from
the command files beside the logs, two at a time, and the reset_phase run
alone three times each:

==========================================  ===========  ===========
Bench                                       before       after
==========================================  ===========  ===========
reset_phase run, clk_core cycles            92,330       164,845
reset_phase run, simulated time             1.119 ms     1.998 ms
twelve runs, simulated time                 16.58 ms     17.46 ms
reset_phase run alone, three pairs (s)      2.17, 2.26,  3.90, 4.00,
                                            2.58         6.34
twelve runs back to back, first pair (s)    36.1         39.9
twelve runs back to back, second pair (s)   40.0         47.9
==========================================  ===========  ===========

The sweep adds 72,515 cycles to the reset_phase run, of which about 17,400
are the workload frame, and 0.88 ms (5.3%) to the twelve runs. On the
lighter load of the first pair the runs stay just inside 40 s.

=================  ==================  ==================
Mutants            before (run 023)    after
=================  ==================  ==================
all                28 of 30 (93.3%)    28 of 30 (93.3%)
control            15 of 20 (75%)      15 of 20 (75%)
survivors          9, 10, 96, 97, 99,  9, 10, 96, 97, 99,
                   105, 106            105, 106
=================  ==================  ==================

No survivor is caught, and coverage is unchanged. Each survivor ran every
run, the sweep included, and passed, so the sweep shows none of run 023's
written reasons to be wrong. Mutant 10 (bit 1 of the read pointer's
synchronizer stuck at 1) stays alive through resets around each crossing,
as its reason expects, since the FIFO never holds more than a few words.
For 99 (the correlator's ``ring_pending`` not cleared) the 512th-word steps
in the last cycles of the sweep reset the engine about as its correlation
starts, but a probe follows, which runs no correlation, so the sweep does
not test that reason. The reset_phase run
catches mutants 24 and 31, both in the sequencer's slot flags, in steps ahead
of the sweep.

Not done
--------

Gate-level runs were not made, since this build folder holds no
synthesized netlist. The netlist runs of reset_phase will grow by the same
72,515 cycles. The twelve runs stay over the 40 s that design.json allows
while the machine is loaded, as they were before. The span of the sweep and
the outcomes it checks come from the RTL and the specification, not from a
proof. Only one broken RTL was tried, and none that the sweep alone
catches is known.
