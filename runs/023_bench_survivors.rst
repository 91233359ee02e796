Restart gaps and the mutant survivors
=====================================

Run 016 left eight mutants alive. One of them, 95 (``u_seq.engine_abort``
stuck at 0), had a known failing input, since a scratch sweep had found a
wrong result when the next frame followed the aborted one by 8,465 cycles.
With this mutant rst_adc_n no longer aborts the correlator, the transform
and the fit. The old correlation runs on, and when the next frame's
correlation starts in the cycle in which the old one ends, the sequencer
takes the old done pulse and peak and starts the transform at once. The
result is wrong and leaves about 8,450 cycles early.

The bench now aims at that cycle. The gap is counted in clk_core cycles
between the FIFO writes of the two windows' last words, each written at the
third clk_adc edge after the one that launches it. The bench picks the
clk_adc edge that starts the window of the frame to abort, and the number
of clk_adc cycles to the next window, so that the gap is exact and each
write lies at least 1 ns from a clk_core edge. The core then takes both
words the same number of edges after their writes, and the two
correlations start the same gap apart. At 16 lags a correlation's done
pulse comes 8,465 cycles after its start pulse, 111 short of the
specification's budget of 8,576, so the two meet at a gap of 8,465 cycles,
the scratch sweep's figure. No port marks the end of a correlation, which
is why run 016 could not aim at it.

==================  ===============  ================================================================
Check               Runs after       What it checks
==================  ===============  ================================================================
``restart_gaps``    adc_reset        three steps, at gaps of 8,464, 8,465 and 8,466 cycles. Each
                    (after           aborts a frame with rst_adc_n 100 cycles after its last word,
                    abort_restart)   offers the next descriptor as the reset ends, places its window
                                     on the planned clk_adc edge, and aborts that frame 9,300 cycles
                                     after its last word, in its transform. Every result must be the
                                     aborted one (Interface, Resets and Requests that meet)
==================  ===============  ================================================================

The check also runs alone as ``+test=restart_gaps``. The design check
allows only the twelve runs that design.json lists, so it joins the
adc_reset run. That run grows from 211,374 to 266,927 clk_core cycles, and
the twelve runs from 15.90 to 16.58 ms of simulated time.

Figures
-------

Before, on ``b651a74``, and after, on ``1553b01``, each ``signoff run`` with
its own output folder::

    before  signoff run signoff/pignut_tde.toml --only design,bench -j 4   design 14 of 14, bench 18 of 18, bench_frame_cycles 17329
                                                                           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
    before  signoff run signoff/pignut_tde.toml --only mutants -j 4        all 28 of 30 caught (2 others proved equivalent), control 14 of 20
    after   signoff run signoff/pignut_tde.toml --only design,bench -j 4   design 14 of 14, bench 18 of 18, bench_frame_cycles 17329, runs 34.5 s in all
    after   signoff run signoff/pignut_tde.toml --only mutants -j 4        all 28 of 30 caught (2 others proved equivalent), control 15 of 20
    after   signoff run signoff/pignut_tde.toml --only coverage -j 4       lines 99.715 % (1399 of 1403), branches 99.525 % (629 of 632)

``--only design,bench -j 4`` again on ``aad88b5``, which adds only this
record, gave design 14 of 14 and bench 18 of 18, with the runs at 36.8 s in
all.

The mutants check's line for 95 now reads::

    95,control,caught,test=adc_reset,"rtl/frame_sequencer.sv:353: the value after 'if (reset) begin' stuck at 0, in the logic of u_seq.engine_abort"
    RESULT 25 id 1419 time 0000000031254a41 qual 0fff at cycle 247982: MISMATCH (model estimate, time 000000003163fa29 qual 007a)

That is the 8,465-cycle step. Its frame was to be aborted in its
transform, but it left as an estimate with the wrong time and metric about
8,880 cycles after its last word.

=================  ==================  ==================
Mutants            before              after
=================  ==================  ==================
all                28 of 30 (93.3%)    28 of 30 (93.3%)
control            14 of 20 (70%)      15 of 20 (75%)
survivors          9, 10, 95, 96, 97,  9, 10, 96, 97, 99,
                   99, 105, 106        105, 106
=================  ==================  ==================

The machine was shared with layout runs, so the wall times above moved
with the load. The two builds' adc_reset runs, run back to back on the same
load, took 5.6 and 6.8 s before and 8.9 and 9.6 s after. Mutant 104
changed from caught on cfg_early (the bench's watchdog) to hung on
cfg_late, which also counts as caught. Neither of those runs changed, and
the hung run's log is empty, so it was most likely cut off by the check's
time limit on the loaded machine.

The other survivors
-------------------

Each remaining survivor was read again against the reset rules: each reset
alone and all three together, at the 200 ns minimum, from a random state,
and asserted in each cycle of a transfer between clocks. None of them
changes a port in functional mode.

* 9, ``u_capture.retime_live`` never reset. Only rst_adc_n reaches the
  capture, and rst_core_n leaves it running. rst_adc_n sets
  ``previous_window`` at once, which holds every window start low, and the
  capture's synchronized reset is still asserted at the first clk_adc edge
  after the release, where the register loads 0. This also holds with
  clk_adc stopped through the reset.
* 10, bit 1 of the FIFO read pointer's synchronizer stuck at 1. Full is
  misread only at 13 to 19 words. rst_core_n and rst_adc_n each clear the
  write side at once and the read side within three clk_core cycles, and
  the write side leaves reset only when both are released, within about two
  clk_core cycles of the read side. Words leave faster than they arrive, so
  the FIFO never holds more than a few. Filling it needs clk_core stopped
  while a window streams, which the specification does not cover.
* 96, twiddle copy 1's read tracking not reset. The chip select register is
  still reset, so the tracking falls at the second clk_core edge of the
  core's reset, well inside the 16 cycles of a 200 ns rst_core_n. At most
  the data of a read issued before the reset lands in the read register,
  and every reader waits for its own read, whose tracking the reset clears.
* 97, the fit's code set loaded every cycle. The sequencer changes the code
  set only when it picks a frame, which needs the engine idle and no
  rst_adc_n flush. The fit is idle by then, also after an abort, which
  reaches the fit one cycle after the sequencer returns to idle.
* 99, the correlator's ``ring_pending`` not cleared. It is three bits long.
  A 200 ns rst_core_n holds the correlator in reset for about 16 clk_core
  cycles, and the abort from rst_adc_n lasts as long, with the unit's clock
  gate open in both, so the stale bits shift out before the next start.
* 105, the transform ignoring ``code_valid``. The valid can be low with a
  transform request pending only if a table write takes the code table in
  that cycle. Table access needs STATUS bit 0, which an aborted frame keeps
  low until its result is taken, and by then the transform is aborted.
  rst_core_n clears the code table's read tracking and the transform's
  request pipeline at the same edge.
* 106, the capture taking words after word 511. The capture is not reset by
  rst_core_n, so a long window goes on across that reset, but the extra
  words carry no first tag. A fill starts only at a first word, and the
  capture tags one only after a low word.

A scratch build of the bench on the mutants check's netlist, not
committed, ran two more sequences with each of these seven and with no
mutant. In the first, rst_core_n or rst_adc_n (200 ns) was asserted at ten
points, from two cycles before to seven cycles after the FIFO write of a
window's first word and of its 512th word, each followed by a window-error
probe (40 resets). In the second, rst_core_n of 200 or 1,000 ns fell inside
2,100-word windows at words 300 to 800, each followed by a probe and a
frame (6 resets). The printed results and register reads with each
survivor matched those with no mutant line for line, including four
misses of the scratch sequence's own bookkeeping (an expectation set after
the result had left) that appear in every run. The same build ran
``+test=restart_gaps`` with seeds 1, 2, 3 and 5, which passed with no
mutant and failed with mutant 95 at the 8,465-cycle step each time.

Not done
--------

Gate-level runs were not made. The build folder used for these runs holds
no synthesized netlist, so ``--only gatesim`` could not run, and the
netlist runs of adc_reset will grow by the same 55,553 cycles. The two scratch sequences
were not added to the bench. The bench still has no run that asserts a
reset in each cycle of the FIFO crossing, and a thirteenth run is not
allowed. The survivors' reasons come from reading the RTL and from the
runs named above, not from a proof.
