Tests for the surviving mutants
===============================

The mutants check passes its bars (28 of 30, 14 of 20) but eight mutants
survive (run 011, and the same eight on the packed-array RTL of run 012).
Three checks were added to the bench from the specification, each at the
end of an existing run, since the design check allows no more than the
twelve runs that design.json lists; each also runs alone as its own
``+test``.

===================  ============  ====================================================================
Check                Runs after    What it checks
===================  ============  ====================================================================
``long_windows``     pairing       windows of 513, 2,100 and 512 words, one low word apart, each
                                   descriptor taken while the window ahead is high; results against
                                   the cases, WINDOW_DISCARDS unchanged (Interface, Descriptors and
                                   windows)
``abort_restart``    adc_reset     rst_adc_n in early correlation, late correlation and early
                                   transform; the next descriptor offered in the first cycle after
                                   the release; table reads and writes as soon as the tables open
                                   (Interface, Resets and Requests that meet)
``reset_in_flight``  reset_phase   rst_core_n in each of clk_cfg cycles 0 to 6 of a twiddle copy 0
                                   read, a copy 1 read and a code read; OKAY with the right data or
                                   SLVERR with zero data, then correct reads (Interface, Requests that
                                   meet)
===================  ============  ====================================================================

Figures, on the working tree with these checks (before a last one-line
comment edit)::

    signoff run signoff/pignut_tde.toml --only design,bench -j 3     design 14 of 14, bench 18 of 18, bench_frame_cycles 17329
    signoff run signoff/pignut_tde.toml --only mutants -j 3          28 of 30 (2 proved equivalent), 14 of 20
    signoff run signoff/pignut_tde.toml --only coverage -j 3         lines 99.715%, branches 99.525%

and ``--only design,bench -j 3`` again on commit ``c1577a4``: design 14 of
14, bench 18 of 18. Each bench run grew from 28.1 s to 33.1 s in all.

No survivor is caught. The reasons below come from reading the RTL against
the specification and from the runs named, not from a proof:

* 9, ``u_capture.retime_live`` never reset: the capture's reset is still
  held at the first clk_adc edge after its release, where the register
  loads 0 either way, and everything it feeds is held until then.
  Equivalent at the ports.
* 10, bit 1 of the FIFO read pointer's synchronizer stuck at 1: full would
  read at 13 to 19 words instead of 16, but the ring reads each word as it
  comes, faster than the ADC writes, so the FIFO never holds more than a
  few. Filling it needs clk_core stopped or one side held in reset while a
  window streams, which functional mode does not allow.
* 95, ``u_seq.engine_abort`` stuck at 0: the units restart cleanly on their
  next start, and the only visible effect is a stale correlation's done
  pulse landing in the next frame's first correlation cycle. A scratch sweep
  of the gap between two frames found a wrong result at one gap (8,465
  cycles) only. The specification's cycle budget places the correlation
  about 111 cycles later than it ends, and nothing at the ports marks its
  end, so a test cannot aim at that cycle.
* 96, twiddle copy 1's read tracking not reset: the chip select is still
  reset, and every reader reloads from a fresh read before it uses the
  data. Equivalent.
* 97, the fit's code set loaded every cycle instead of at start: the
  sequencer changes the code set only while the engine is idle, so it is
  constant during every fit. Equivalent.
* 99, the correlator's ``ring_pending`` not cleared by reset, abort or
  start: resets and aborts last long enough, with the clock running, to
  shift the stale bits out, and at a start it is already zero. Equivalent.
* 105, the transform ignoring ``code_valid``: every code request of the
  transform is a real read, since table writes happen only while the
  engine is idle. Equivalent in functional mode.
* 106, the capture taking words after word 511: the ring's own 512-word
  count has ended the fill by then, and a new window needs a low word
  first. ``long_windows`` passes on this mutant too. Equivalent.

So the six control survivors stay, and the control bar is met exactly at
70%. The specification leaves open how long a correlation takes to the
cycle, what the FIFO does with clk_core stopped, and the outcome of an
rst_adc_n pulse under 200 ns.
