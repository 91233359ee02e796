PIGNUT-TDE specification
========================

PIGNUT-TDE measures the arrival time of each ranging burst of the fiber
time-transfer modem. It captures a window of 1,024 samples from the ADC, finds
the correlation peak of the window against the burst's stored PN code,
transforms the aligned window into 32 DFT bins, and fits a line to the phase of
the cross-spectrum. The slope gives the fraction of a sample. For every
accepted descriptor the block returns one 96-bit result: the burst ID, a 48.16
fixed-point timestamp in samples of its own timebase, and a quality word.

The block is built flat in sky130hd as one level, ``pignut_tde``. This
document is the specification from which the RTL, the reference model in
``model/`` and the testbench are written. Port-level behaviour and the
register map are in the interface specification (``doc/interface.rst``).

.. contents::
   :local:

Units
-----

============  ==================  ==========  ==============================================
Instance      Module              Clock       Contents
============  ==================  ==========  ==============================================
u_clocks      clock_reset         all         clock muxes, reset synchronizers
u_capture     sample_capture      clk_adc     falling-edge input registers, window detector,
                                              48-bit timebase, coarse-count latch
u_fifo        async_fifo          both        16 x 26-bit FIFO, Gray pointers
u_ring        frame_ring          clk_core    four ring SRAMs, FIFO reader, slot fill
u_corr        correlator          clk_core    code shift register, LAGS accumulators, peak search
u_dft         bin_transform       clk_core    two twiddle SRAMs, 8 multipliers, 4 accumulators
u_fit         phase_fit           clk_core    bin store SRAM, CORDIC, unwrap, fits, divider
u_seq         frame_sequencer     clk_core    descriptor and slot control, code table SRAM,
                                              result register, table access
u_regs        axi_regs            clk_cfg     AXI4-Lite slave, registers, interrupt
============  ==================  ==========  ==============================================

SRAM macro instances are named ``u_macro`` inside their wrappers:
``u_ring/u_slot0`` to ``u_slot3`` (ring 0 to 3),
``u_dft/u_twiddle0`` and ``u_twiddle1``, ``u_fit/u_bin_store`` and
``u_seq/u_code_table``.

SRAM wrappers
~~~~~~~~~~~~~

``sram_512x32`` and ``sram_256x32`` register every macro input pin on the
rising edge of ``clk`` (chip selects reset synchronously to deselected, the
other pin registers are not reset) and capture read data in a register next to
the macro, because the macro drives ``dout`` only after the falling edge. A read
request presented in cycle *n* (sampled at the end of cycle *n*) returns its
data on ``rdata`` with ``valid`` high in cycle *n* + 3. ``rdata`` holds its value
between reads. In ``scan_mode`` every chip select is held high. SRAM clock
pins are never gated.

Number formats
--------------

All signed values are two's complement. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity). Division truncates toward zero. Phases are
16-bit binary angles: one unit is 2 pi / 65,536 radians, and a 16-bit phase
wraps modulo 65,536 into the signed range -32,768 to 32,767 (the function
``wrap16``).

Samples
~~~~~~~

``adc_data[11:0]`` is the earlier sample and ``adc_data[23:12]`` the later one,
each a 12-bit signed value. Samples are numbered in time order; word *w* of a
window holds samples 2 *w* and 2 *w* + 1. A ring word holds the earlier sample
in bits 11:0 and the later one in bits 23:12; bits 31:24 are written as zero.

Code table
~~~~~~~~~~

The code table (256 x 32) holds four code sets of 64 words. Code set *c*
starts at word 64 *c*:

* words 0 to 31: the 1,024 code chips. Chip *n* is bit *n* mod 32 of word
  *n* / 32. A chip bit of 0 means +1 and 1 means -1.
* words 32 to 63: the 32 bins, in fit order. Word 32 + *i* holds the bin index
  *k_i* (0 to 1,023) in bits 25:16 and the reference phase *phi_i* (16-bit
  binary angle) in bits 15:0. Bits 31:26 are ignored.

Twiddle table
~~~~~~~~~~~~~

Both twiddle copies hold the same 512 words. Word *i* holds {sin, cos} with
sin in bits 31:16 and cos in bits 15:0, where cos = round(32767 cos(2 pi i /
1024)) and sin = round(32767 sin(2 pi i / 1024)) (round half away from zero).
Software loads the table; the block does not check it. For a twiddle index
*m* (0 to 1,023), the block reads entry *m* mod 512 and negates both parts when
*m* is 512 or more.

Datapath
--------

Correlation
~~~~~~~~~~~

Let x[n], n = 0 to 1,023, be the window's samples and c[n] the descriptor's
code chips as +1 or -1. The correlation at lag *L* is

    R(L) = sum over n of x[(n + L) mod 1024] * c[n].

The search covers the 256 lags L = (*s* + *j*) mod 1024, *j* = 0 to 255, where
*s* is the descriptor's window start. The hardware runs ceil(256 / LAGS)
passes; pass *q* covers *j* = *q* LAGS to *q* LAGS + LAGS - 1 and lags with *j*
of 256 or more are not searched. Accumulators are 28 bits, which cannot
overflow (|R| < 2^22).

The peak is the lag with the largest |R(L)|. On a tie the smaller *j* wins.
The correlator returns the peak lag *p* = (*s* + *j*) mod 1024 and the
magnitude |R(p)|.

Each word contributes to lag L through its two chips: word *w* adds
x[2w] c[(2w - L) mod 1024] + x[2w+1] c[(2w + 1 - L) mod 1024], which is +/-(s0 + s1)
when the two chips are equal and +/-(s0 - s1) when they differ. The ring
word order within a pass is free, because the sum is exact.

Transform
~~~~~~~~~

The aligned window is y[n] = x[(n + p) mod 1024]. For bin *i* with index *k_i*

    Re(X_i) = sum over n of y[n] * C(k_i n mod 1024)
    Im(X_i) = - sum over n of y[n] * S(k_i n mod 1024)

where C(m) and S(m) are the cos and sin parts read for twiddle index *m* as
above. Products are exact (12 x 16 bits, 28-bit result) and the sums are held
in 40-bit accumulators, which cannot overflow. The sums are exact integers,
independent of the order of accumulation.

Pass *t* (0 to 15) computes bins 2 *t* (bin A) and 2 *t* + 1 (bin B). At the end
of a pass each accumulator is stored in the bin store as acc >>> 8, truncated
to 32 bits:

==============  ================================
Bin store word  Contents
==============  ================================
2 *i*           Re(X_i) >>> 8
2 *i* + 1       Im(X_i) >>> 8
64 + 2 *i*      phase theta_i (sign-extended)
64 + 2 *i* + 1  magnitude m_i
==============  ================================

Phase fit
~~~~~~~~~

Pass 1, CORDIC. For each bin, with X = Re >>> 8 and Y = Im >>> 8 as stored
(32 bits), extended to 34 bits:

1. If X < 0, set X = -X, Y = -Y and z = 32,768; else z = 0.
2. For i = 0 to 15, with a_i = round(65536 atan(2^-i) / (2 pi)):
   if Y >= 0: X, Y, z = X + (Y >>> i), Y - (X >>> i), z + a_i;
   else: X, Y, z = X - (Y >>> i), Y + (X >>> i), z - a_i
   (both updates use the X and Y from before the step).
3. theta = wrap16(z) and m = X (34 bits, kept as its low 32 bits, which
   cannot overflow because |X| <= 1.65 * 2^29.5).

The a_i table is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3,
1, 1, 0. Pass 1 also finds the largest magnitude m_max.

Pass 2, mask, unwrap and first sums. Bin *i* is used when 8 m_i >= m_max
(computed without overflow). The residual phase is r_i = wrap16(theta_i -
phi_i). Used bins are unwrapped in table order, skipping masked bins: the first
used bin has u = r; each later used bin has u = u_prev + wrap16(r - r_prev),
where r_prev and u_prev belong to the previous used bin. With *N* used bins,
the sums are Sx = sum k_i, Sy = sum u_i, Sxx = sum k_i^2 and Sxy = sum k_i
u_i over used bins.

Pass 3, slope and correction. If *N* < 4, or D = N Sxx - Sx^2 is zero, the
result has the fit-error flag and fraction 0, and passes 3 and 4 are skipped.
Otherwise:

* q1 = ((N Sxy - Sx Sy) * 1024) / D,
* B1 = (Sy * 1024 - q1 Sx) / N,
* for each used bin, w_i = wrap16(((u_i * 1024 - q1 k_i - B1) + 512) >>> 10),
* second sums Sw = sum w_i and Skw = sum k_i w_i,
* q2 = ((N Skw - Sx Sw) * 1024) / D.

Pass 4, quality. B2 = (Sw * 1024 - q2 Sx) / N, and the residual sum is E = sum
over used bins of | w_i * 1024 - q2 k_i - B2 | >>> 10. The metric is min(4095,
E >>> 5).

The slope of the phase in units of 2 pi / 65,536 per bin index is (q1 + q2) /
1024. A delay of d samples turns the phase by -64 *k* *d* units at bin *k*, so
the fraction in units of 2^-16 sample is F = -(q1 + q2), saturated to the
range -2^23 to 2^23 - 1.

Result
~~~~~~

=========  =====  =================================================
Bits       Field  Contents
=========  =====  =================================================
95:80      ID     the descriptor's burst ID
79:16      TIME   timestamp, 48.16 fixed point
15:0       QUAL   quality word
=========  =====  =================================================

For an estimate, TIME = ((coarse + p) mod 2^48) * 65536 + F, modulo 2^64, with
F sign-extended. The quality word holds the flags in bits 15:12 and the metric
in bits 11:0:

=====  ============  ===================================================  =======================
Bit    Flag          Set when                                             TIME, metric
=====  ============  ===================================================  =======================
15     no window     no window came for the descriptor                    0, 0
14     window error  window start + 255 exceeds PREFIX                    coarse * 65536, 0
13     fit error     fewer than 4 used bins or a zero denominator         (coarse + p) * 65536, 0
12     aborted       the window was cut short, or rst_adc_n flushed it    0, 0
=====  ============  ===================================================  =======================

Only one flag is ever set. The aborted flag takes precedence over the others.

Timebase and coarse count
-------------------------

The timebase counts samples, two for each ``clk_adc`` cycle, in 48 bits that
wrap. Sample index 0 is the earlier sample of the word that the ADC launches on
the third rising edge of ``clk_adc`` at which ``rst_adc_n`` is high (the first
being the first edge at which the released reset meets setup). ``rst_core_n``
and ``rst_cfg_n`` do not affect the timebase.

The coarse count of a window is the sample index of its first sample. The
block latches it at the second rising edge of ``clk_adc`` after the edge that
launches the first window word (falling-edge capture, rising-edge retime,
latch), with the pipeline offset subtracted, so the latency is fixed and the
value is exact.

Windows
~~~~~~~

The sample port presents one word per ``clk_adc`` cycle. A window starts with
the first word that has ``adc_window`` high after a word with ``adc_window``
low. After ``rst_adc_n`` is released, samples are ignored until a word with
``adc_window`` low has been seen, so a window already in progress at the
release is never taken. A window is the first 512 words from its start; words
beyond 512 while ``adc_window`` stays high are ignored. A window whose
``adc_window`` falls before its 512th word is short: it completes its
descriptor with the aborted flag.

Frames and descriptors
----------------------

Slots and pairing
~~~~~~~~~~~~~~~~~

The ring has four slots. Each accepted descriptor reserves one slot, and the
slot is freed when the descriptor's result has been taken. Results leave in
the order in which the descriptors were accepted.

At most one descriptor is armed at a time: accepted and waiting for its
window. ``desc_ready`` is high only while no descriptor is armed, a slot is
free, ``CTRL.enable`` is 1 and no reset or flush is in progress. It is never
high in two consecutive cycles. The framer must offer each burst's descriptor
after the previous burst's window has started and at least 32 ``clk_core``
cycles before its own window's first word reaches the pin.

When a window starts:

* with a descriptor armed, the window fills that descriptor's slot and the
  descriptor is no longer armed;
* with none armed, the window is discarded and counted in WINDOW_DISCARDS. If
  a descriptor is being offered at that moment (``desc_valid`` high and not
  yet accepted), that descriptor completes with the no-window flag when it is
  accepted, because its window has passed.

An armed descriptor whose slot has not received its 512th word within
WINDOW_TIMEOUT ``clk_core`` cycles of acceptance completes with the no-window
flag if its window never started, or with the aborted flag if it started.

The window-error rule is checked at acceptance against the PREFIX value
latched with the descriptor: when window start + 255 > PREFIX, the descriptor
still takes its window (so that pairing is kept) and then completes with the
window-error flag without running the engine.

Processing
~~~~~~~~~~

Filled slots are processed one at a time, in order: correlation, transform,
fit. A frame at LAGS = 32 takes about 13,300 ``clk_core`` cycles. The
registers of the correlator, the transform and the fit are clock-gated while
the unit is idle.

``CTRL.enable`` at 0 stops acceptance of new descriptors; accepted descriptors
still complete. WINDOW_TIMEOUT and PREFIX are latched with each descriptor.

Resets
------

Each reset is asserted low and may be asserted at any time. The minimum
length of each is 200 ns. In ``clk_core`` and ``clk_cfg`` a reset is
synchronized on both edges (assertion and release) and every register that it
clears is reset synchronously, so that no register, and in particular no SRAM
pin register, changes between clock edges. In ``clk_adc``, resets are asserted
asynchronously and released through a synchronizer.

==============  ==========================================================
Reset           Effect
==============  ==========================================================
rst_core_n      Clears the engine, ring state, descriptors and the result
                register, and flushes the FIFO from both sides.
                ``desc_ready`` and ``res_valid`` are low. Accepted
                descriptors are lost. Table accesses complete with SLVERR.
rst_adc_n       Stops capture, restarts the timebase at zero and flushes the
                FIFO. In the core it aborts the frame in process, discards
                stored frames, and completes every accepted descriptor with
                the aborted flag, in order, before any slot is freed.
                ``desc_ready`` is low from the assertion until all slots are
                free again.
rst_cfg_n       Returns the registers to their reset values (``CTRL.enable``
                0), holds every AXI ready and valid low. A frame in process
                finishes and accepted descriptors complete.
==============  ==========================================================

Scan
----

In ``scan_mode`` each ``clock_mux`` selects ``scan_clk``, resets are held
released, clock gates are opened by ``scan_en`` on their SCE pins, and SRAMs
are deselected. ``scan_mode`` changes only with every clock stopped, and all
three resets are asserted before it falls and held for their minimum length
after it.
