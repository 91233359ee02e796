PIGNUT-TDE specification
========================

PIGNUT-TDE measures the arrival time of each ranging burst of the fiber
time-transfer modem. It captures a window of 1,024 samples from the ADC, finds
the correlation peak of the window against the burst's stored PN code,
transforms the aligned window into 32 DFT bins, and fits a line to the phase of
the cross-spectrum. The slope gives the fraction of a sample. For every
accepted descriptor the block returns one 96-bit result: the burst ID, a 48.16
fixed-point timestamp in samples of its own timebase, and a quality word.

The block is built flat in sky130hd as one level, ``pignut_tde``, with eight
SRAM macros and about 38,000 instances. The RTL, the reference model and the
testbench are written from this specification. What you see at the ports and
registers, the register map included, is specified in *PIGNUT-TDE interface*.
How to connect the block is described in *PIGNUT-TDE integration notes*.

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

LAGS, the number of correlator lags, is a multiple of 8 from 16 to 48. It is
set at the first synthesis to bring the cell count nearest 38,000. The
first synthesis gave about 760 cells a lag, and LAGS is 16.

SRAM macro instances are named ``u_macro`` inside their wrappers:
``u_ring/u_slot0`` to ``u_slot3`` (ring 0 to 3),
``u_dft/u_twiddle0`` and ``u_twiddle1``, ``u_fit/u_bin_store`` and
``u_seq/u_code_table``.

============  =================================  ========================
Memory        Macro                              Ports used
============  =================================  ========================
ring 0 to 3   sky130_sram_2kbyte_1rw1r_32x512_8  port 0
twiddle 0, 1  sky130_sram_2kbyte_1rw1r_32x512_8  both read, port 0 written
code table    sky130_sram_1kbyte_1rw1r_32x256_8  port 0
bin store     sky130_sram_1kbyte_1rw1r_32x256_8  port 0
============  =================================  ========================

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
(rounding toward minus infinity). Division truncates toward zero, so a / b =
sign(a) floor(\|a\| / b) for a positive divisor b. Phases are
16-bit binary angles: one unit is 2 pi / 65,536 radians, and a 16-bit phase
wraps modulo 65,536 into the signed range -32,768 to 32,767 (the function
``wrap16``).

Samples
~~~~~~~

``adc_data[11:0]`` is the earlier sample and ``adc_data[23:12]`` the later one,
each a 12-bit signed value. Samples are numbered in time order, so word *w* of
a window holds samples 2 *w* and 2 *w* + 1. A ring word holds the earlier
sample in bits 11:0 and the later one in bits 23:12. Bits 31:24 are written as
zero.

Code table
~~~~~~~~~~

The code table (256 x 32) holds four code sets of 64 words. Code set *c*
starts at word 64 *c*:

* words 0 to 31: the 1,024 code chips. Chip *n* is bit *n* mod 32 of word
  *n* / 32. A chip bit of 0 means +1 and 1 means -1.
* words 32 to 63: the 32 bins, in fit order. Word 32 + *i* holds the bin index
  *k_i* (0 to 1,023) in bits 25:16 and the reference phase *phi_i* (16-bit
  binary angle) in bits 15:0. Bits 31:26 are ignored.

As an example of a valid table, the test cases use k_i = 8 + 16 *i*, with
phi_i the quantized phase of the code's own spectrum at that bin.

Twiddle table
~~~~~~~~~~~~~

Both twiddle copies hold the same 512 words. Word *i* holds {sin, cos} with
sin in bits 31:16 and cos in bits 15:0, where cos = round(32767 cos(2 pi i /
1024)) and sin = round(32767 sin(2 pi i / 1024)) (round half away from zero).
Software loads the table, and the block does not check it. For a twiddle
index *m* (0 to 1,023), the block reads entry *m* mod 512 and negates both
parts when *m* is 512 or more. Full scale is 32,767 so that the negation
cannot overflow. The negation is exact even for a loaded -32,768, which
then multiplies as +32,768 with a 29-bit product.

Datapath
--------

Correlation
~~~~~~~~~~~

Let x[n], n = 0 to 1,023, be the window's samples and c[n] the descriptor's
code chips as +1 or -1. The correlation at lag *L* is

    R(L) = sum over n of x[(n + L) mod 1024] * c[n].

The search covers the 256 lags L = (*s* + *j*) mod 1024, *j* = 0 to 255, where
*s* is the descriptor's window start. The hardware runs ceil(256 / LAGS)
passes. Pass *q* covers *j* = *q* LAGS to *q* LAGS + LAGS - 1, and lags with
*j* of 256 or more are not searched. Accumulators are 28 bits, which cannot
overflow (\|R\| < 2^22).

The peak is the lag with the largest \|R(L)\|. On a tie the smaller *j* wins.
The correlator returns the peak lag *p* = (*s* + *j*) mod 1024 and the
magnitude \|R(p)\|. A window of zeros therefore returns *p* = *s* with
magnitude 0.

Each word contributes to lag L through its two chips: word *w* adds
x[2w] c[(2w - L) mod 1024] + x[2w+1] c[(2w + 1 - L) mod 1024], which is +/-(s0 + s1)
when the two chips are equal and +/-(s0 - s1) when they differ. The ring
word order within a pass is free, because the sum is exact.

The search is circular, so a lag is exact only while the 1,024 captured
samples are a cyclic shift of the frame. That holds when the capture opens
inside the burst's cyclic prefix, which is why a window start beyond PREFIX
gives the window-error flag (see `Slots and pairing`_).

Transform
~~~~~~~~~

The aligned window is y[n] = x[(n + p) mod 1024]. For bin *i* with index *k_i*

    Re(X_i) = sum over n of y[n] * C(k_i n mod 1024)
    Im(X_i) = - sum over n of y[n] * S(k_i n mod 1024)

where C(m) and S(m) are the cos and sin parts read for twiddle index *m* as
above. Products are exact (12 x 16 bits, 28-bit result) and the sums are held
in 40-bit accumulators, which cannot overflow. The sums are exact integers,
independent of the order of accumulation.

Pass *t* (0 to 15) computes bins 2 *t* (bin A) and 2 *t* + 1 (bin B). Bin A
reads port 0 of both twiddle copies and bin B reads port 1, so the four twiddle
reads of a cycle each have their own port. At the end of a pass each
accumulator is stored in the bin store as acc >>> 8, truncated to 32 bits:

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

1. If X < 0, set X = -X, Y = -Y and z = 32,768. Otherwise z = 0.
2. For i = 0 to 15, with a_i = round(65536 atan(2^-i) / (2 pi)):
   if Y >= 0: X, Y, z = X + (Y >>> i), Y - (X >>> i), z + a_i;
   else: X, Y, z = X - (Y >>> i), Y + (X >>> i), z - a_i
   (both updates use the X and Y from before the step).
3. theta = wrap16(z), and m is the low 32 bits of the final X, read as
   unsigned. The magnitude cannot overflow, because \|X\| <= 1.65 * 2^29.5.

X and Y wrap modulo 2^34, which 32-bit inputs never reach. The test Y >= 0
is the sign bit of Y being 0, so (0, 0) takes the Y >= 0 branch in every
step. The a_i table is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10,
5, 3, 1, 1, 0. Pass 1 also finds the largest magnitude m_max over all 32 bins.

Pass 2, mask, unwrap and first sums. Bin *i* is used when 8 m_i >= m_max,
compared as exact unsigned values. The residual phase is r_i = wrap16(theta_i -
phi_i). Used bins are unwrapped in table order, skipping masked bins. The
first used bin has u = r, and each later used bin has u = u_prev + wrap16(r -
r_prev), where r_prev and u_prev belong to the previous used bin. With *N*
used bins, the sums are Sx = sum k_i, Sy = sum u_i, Sxx = sum k_i^2 and Sxy =
sum k_i u_i over used bins.

Pass 3, slope and correction. If *N* < 4, or else D = N Sxx - Sx^2 is zero,
the result has the fit-error flag and fraction 0, and passes 3 and 4 are
skipped. Otherwise both divisors are positive (D > 0, N >= 4):

* q1 = ((N Sxy - Sx Sy) * 1024) / D,
* B1 = (Sy * 1024 - q1 Sx) / N,
* for each used bin, w_i = wrap16(((u_i * 1024 - q1 k_i - B1) + 512) >>> 10),
* second sums Sw = sum w_i and Skw = sum k_i w_i,
* q2 = ((N Skw - Sx Sw) * 1024) / D.

Pass 4, quality. B2 = (Sw * 1024 - q2 Sx) / N, and the residual sum is E = sum
over used bins of (\|w_i * 1024 - q2 k_i - B2\| >>> 10), each term shifted
before the sum. The metric is min(4095, E >>> 5).

The slope of the phase in units of 2 pi / 65,536 per bin index is (q1 + q2) /
1024. A delay of d samples turns the phase by -64 *k* *d* units at bin *k*, so
the fraction in units of 2^-16 sample is F = -(q1 + q2), computed on the exact
integers and then saturated to the range -2^23 to 2^23 - 1.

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
being the first edge at which the released reset meets setup). The reset
synchronizer takes the released pin at the first edge and releases at the
second, and the timebase counts from the third. The words launched at the
first two edges are ignored entirely, also by the rule that a word with
``adc_window`` low must be seen first (see `Windows`_), so the earliest window
start is sample index 2. ``rst_core_n`` and ``rst_cfg_n`` do not affect the
timebase.

The coarse count of a window is the sample index of its first sample. The
block latches it at the second rising edge of ``clk_adc`` after the edge that
launches the first window word (falling-edge capture, rising-edge retime,
latch), with the pipeline offset subtracted, so the latency is fixed and the
value is exact. No synchronizer lies in that path. A short window's coarse
count can be overwritten by a window that follows within about eight words.
This is harmless, because an aborted result carries TIME 0.

Windows
~~~~~~~

The sample port presents one word per ``clk_adc`` cycle. A window starts with
the first word that has ``adc_window`` high after a word with ``adc_window``
low. After ``rst_adc_n`` is released, samples are ignored until a word with
``adc_window`` low has been seen, so a window already in progress at the
release is never taken. A window is the first 512 words from its start (words
0 to 511). Word 511 ends the window even while ``adc_window`` stays high, and
the words after it are ignored.

The first word of a window is written into the FIFO at the third rising edge
of ``clk_adc`` after the edge that launches it, and it can leave the FIFO 3 to
4 ``clk_core`` cycles later.

A window is short when its last word, or the first word of a new window,
reaches the slot before the 512th word, as when ``adc_window`` falls early. A
short window completes its descriptor's slot with the aborted flag and counts
no discard. When the engine is idle, the aborted result follows within about
200 ``clk_core`` cycles, not at the timeout.

Frames and descriptors
----------------------

Slots and pairing
~~~~~~~~~~~~~~~~~

The ring has four slots. Each accepted descriptor reserves one slot, and the
slot is freed when the descriptor's result has been taken. Results leave in
the order in which the descriptors were accepted. Because a descriptor is
accepted only with a slot reserved, the ring never overflows.

At most one descriptor is armed at a time, that is, accepted and waiting for
its window. The rule for ``desc_ready`` is given in *PIGNUT-TDE interface*,
section *Descriptors*. The framer must offer each burst's descriptor
after the previous burst's window has started and at least 32 ``clk_core``
cycles before its own window's first word reaches the pin.

A window starts inside the block when its first word leaves the FIFO, 6 to 8
``clk_core`` cycles after that word is valid at the pin (see `Windows`_). The
pairing is judged there, so the core ages each offer to tell which windows
reached the pin after it. The age counts ``clk_core`` cycles from the first
rising edge that samples the descriptor with ``desc_valid`` high (for a
descriptor that follows a transfer with ``desc_valid`` still high, the edge
after the transfer edge), and the offer is settled when the age reaches 15.
Every window whose first word reached the pin before the offer starts inside
the block before the offer is settled, so it never counts against that
descriptor, even when the descriptor has been accepted and armed by then. It
can still fill the slot of an earlier descriptor that is armed and settled. A
descriptor accepted before it is settled carries its age and is armed as
usual.

When a window starts:

* with a settled descriptor armed, the window fills that descriptor's slot and
  the descriptor is no longer armed.
* otherwise the window is discarded and counted in WINDOW_DISCARDS. If a
  settled descriptor is being offered (``desc_valid`` as registered at the
  port) and is not being accepted in that cycle, it is marked as missed. It
  completes with the no-window flag when it is accepted, because its window
  has passed. The mark clears if ``desc_valid`` falls without a transfer.

A descriptor carries no time, so the block cannot tell a burst's own window
from an extra one that reaches the pin between the offer and that window. An
extra window that starts while the descriptor is armed fills its slot, and the
burst's own window is then discarded and counted. For example, descriptor D1
is accepted after the previous burst's window, and a 512-word window comes
between D1's acceptance and D1's own window W1. D1 returns that window's
arrival, and W1 is discarded.

An armed descriptor whose window has not started completes with the no-window
flag in the cycle in which the next descriptor's offer is settled. The framer
offers that descriptor only after the armed descriptor's window has started at
the pin, so by then that window would have started inside the block. The next
descriptor is then accepted as usual, and a window that starts in that cycle
is discarded and counted. If the framer offers no descriptor before the next
burst's window, the armed descriptor takes that window.

A window that reaches the pin while ``rst_core_n`` holds the core and the FIFO
in reset, or while ``rst_adc_n`` holds the capture in reset, is never seen.
A descriptor whose offer is settled while the core is in reset from
``rst_core_n``, or while the core sees ``rst_adc_n`` asserted, is therefore
marked as missed, and it completes with the no-window flag when it is
accepted after the release. A descriptor offered less than 15 cycles before
the core sees the release is served normally. It was offered less than 13
cycles before the release at the pin, so its own window reaches the pin at
least 19 cycles after that release, when the FIFO and the capture run again.

An armed descriptor whose slot has not received its 512th word within
WINDOW_TIMEOUT ``clk_core`` cycles of acceptance completes with the no-window
flag if its window never started, or with the aborted flag if it started. The
core sees the acceptance in the cycle after the transfer edge, cycle *a*, and
the descriptor times out in cycle *a* + 1 + WINDOW_TIMEOUT, so a
WINDOW_TIMEOUT of 0 times out one cycle after acceptance. A timeout wins over
a window start or a 512th word in the same cycle. The window is then
discarded and counted, or the slot completes with the aborted flag.
WINDOW_TIMEOUT only bounds the wait. Its reset value (794 us) is far longer
than the interval between bursts, and a missing window is normally ended by
the next descriptor's offer.

The window-error rule is checked at acceptance against the PREFIX value
latched with the descriptor. When window start + 255 > PREFIX, the descriptor
still takes its window (so that pairing is kept) and then completes with the
window-error flag without running the engine. That result is issued when the
512th word is stored. If the window is short, or the slot times out after the
window started, the result carries the aborted flag instead, and if no window
comes it carries the no-window flag. PREFIX may exceed 1,024, as when the
prefix repeats the whole frame. From 1,278 up, no window start gives the
window-error flag.

The pairing state is therefore bounded by the four slots. While the framer
meets its obligations, a missing window costs one flagged result, an extra
window that starts with no settled descriptor armed is discarded and counted,
one that starts while a descriptor is armed costs that burst its own window,
and none of these shifts later pairs.

Processing
~~~~~~~~~~

Filled slots are processed one at a time, in order: correlation, transform,
fit. A frame at LAGS = 16 takes about 17,400 ``clk_core`` cycles. The
registers of the correlator, the transform and the fit are clock-gated while
the unit is idle.

``CTRL.enable`` at 0 stops acceptance of new descriptors, and accepted
descriptors still complete. WINDOW_TIMEOUT and PREFIX are latched with each
descriptor.

Cycle budget
~~~~~~~~~~~~

A correlation pass reads the 512 words of the slot, shifts its LAGS
accumulators through the magnitude comparator in LAGS cycles, and adds 8
cycles of pipeline. A transform pass reads the slot once and adds 16
cycles. The fit and the result take about 400 cycles. A frame therefore takes

    ceil(256 / LAGS) x (512 + LAGS + 8) + 16 x (512 + 16) + about 400

``clk_core`` cycles. The sustained workload measures the mean interval between
results over at least four frames processed back to back, and the limit is
18,000 cycles.

====  ======  ===========  =========  ============  =========  ==============
LAGS  Passes  Correlation  Transform  Fit, result   Total      Frames per s
====  ======  ===========  =========  ============  =========  ==============
16    16      8,576        8,448      about 400     17,424     4,735
24    11      5,984        8,448      about 400     14,832     5,562
32    8       4,416        8,448      about 400     13,264     6,220
40    7       3,920        8,448      about 400     12,768     6,461
48    6       3,408        8,448      about 400     12,256     6,731
====  ======  ===========  =========  ============  =========  ==============

At 16 lags the frame is within 3.2% of the limit. At 24, 40 and 48 lags the
last pass runs past the 256-lag window (264, 280 and 288 lags), and the extra
lags are excluded from the search.

Clocking
--------

=========  ==========================  =========================================  ================================
Clock      Period                      Source                                     Logic
=========  ==========================  =========================================  ================================
clk_core   12.121 ns (82.5 MHz)        modem PLL                                  engine, ring, sequencer, FIFO read
clk_cfg    24.242 ns (41.25 MHz)       clock unit, the PLL output divided by 2    registers, AXI4-Lite
clk_adc    16.0 ns (62.5 MHz)          forwarded by the ADC deserializer          capture, timebase, FIFO write
scan_clk   40.0 ns (25 MHz)            pin                                        every flop in scan shift
=========  ==========================  =========================================  ================================

The block has two modes, functional (``func``) and scan shift (``shift``),
each with its own constraints. Every clock is taken at a 50% duty cycle,
because the SRAM reads and the sample port use the falling edge.

clk_core and clk_cfg
~~~~~~~~~~~~~~~~~~~~

The clock unit divides the same PLL output that gives ``clk_core``, so every
rising edge of ``clk_cfg`` comes with a rising edge of ``clk_core``, and the
paths between the two are timed. The divider's own delay places the
``clk_cfg`` pin edge between 0.2 ns before and 0.8 ns after the ``clk_core``
pin edge at every corner. The constraints define ``clk_cfg`` on its port as a
clock generated from ``clk_core`` by division by 2. The window is added to
the uncertainty of the paths between the two clocks, 0.2 ns on the side where
``clk_cfg`` leads and 0.8 ns where it lags, so that every path between them
closes at both ends of it. A source latency would widen ``clk_cfg``'s own
paths too.

Paths in both directions are timed at one ``clk_core`` period, the nearest
edge pair of the two clocks. The window costs ``clk_cfg`` to ``clk_core`` paths
up to 0.8 ns of setup and adds up to 0.2 ns to their hold requirement. In the
other direction it costs 0.2 ns of setup and adds up to 0.8 ns of hold. Hold
buffers that these paths need are reported under the cause crossing.

Because ``clk_cfg`` samples at only every second ``clk_core`` edge, a
``clk_core`` signal that ``clk_cfg`` logic reads is held for two ``clk_core``
cycles, so exactly one ``clk_cfg`` edge samples a one-cycle event, and the
core needs no knowledge of the ``clk_cfg`` phase. The table handshake between
the two is four-phase, each side holding its signal until it sees the other's.
Registers whose outputs cross between the two
domains are reset synchronously, so that a reset changes them only on their
own clock edge.

clk_adc
~~~~~~~

``clk_adc`` is asynchronous to both other clocks. Its only crossings are:

* the FIFO, whose Gray pointers pass two-stage synchronizers (``sync_cell``)
  and whose words are qualified by the synchronized write pointer,
* the coarse count, held from the first window sample until the FIFO delivers
  that sample, so that it is qualified by the same pointer; a window that
  starts within about eight words of a short one overwrites it early, and the
  short window then completes aborted with TIME 0 (see the timebase),
* the resets.

The constraints bound every path of these crossings with
``set_max_delay -ignore_clock_latency`` at 12.121 ns and remove only their hold
check. The bound is no longer than either clock's period, so the bits of a
Gray pointer are skewed by less than one step of the count, and the coarse
count is stable before the pointer that qualifies it leaves its synchronizer.

Scan clock and clock muxes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain's clock passes a ``clock_mux`` that selects ``scan_clk`` while
``scan_mode`` is high. The muxes switch only with every clock stopped (see
`Scan`_), because a switch with clocks running can cut a pulse shorter than
the SRAMs' minimum pulse width. In shift mode ``scan_clk`` clocks every flop of
the three domains as one clock.

Clock gating
~~~~~~~~~~~~

The registers of the correlator, the transform and the fit are clocked through
a ``clock_gate`` (a ``sky130_fd_sc_hd__sdlclkp`` cell) that is closed while the
unit is idle. ``scan_en`` opens every gate on its SCE pin, so that shift
reaches every flop. The gates serve registers only. SRAM clock pins are never
gated, because AXI table accesses and other units reach the memories while
their owner is idle. The gating checks are timed at each gate.

Clock trees
~~~~~~~~~~~

=========  ================================  ==================================================  ================
Clock      Root                              Sinks                                               Insertion target
=========  ================================  ==================================================  ================
clk_core   south pin, east region            4,617 flops, 8 lockup latches, 10 SRAM clock pins   3.5 ns at most
clk_cfg    south pin, beside clk_core        211 flops in the north-east                         3.5 ns at most
clk_adc    south pin of the west strip       624 flops and 8 lockup latches in the west strip    3.0 ns at most
=========  ================================  ==================================================  ================

The twiddle copies read on both ports, so both of their clock pins are
sinks. The wrappers hold the port-1 clock pin of the six single-port macros
low, so those are no sinks, and ``clk_core`` has 10 SRAM clock pins. The
counts are those of the frozen netlist, 5,452 flops and 16 lockup latches.
Each SRAM clock pin has a leaf buffer of its own beside the pin, on the
free-running tree, never below a clock gate, so that a table access reaches
the macro while the unit that owns it is idle.

Tree structure
^^^^^^^^^^^^^^

The flow builds the trees itself, from the sinks up, and every clock has the
same stages. The tree builder's binary H-tree put nine ``clkbuf_16`` stages
of about 0.45 ns each between ``clk_core``'s pin and its registers, which is
why it could not meet 3.5 ns. At ss a ``clkinv_16`` drives 0.4 pF in
0.44 ns where a ``clkbuf_16`` takes 0.74 ns, so the long wires here are
driven by inverters, four on every path, and only the leaves are buffers.
The table gives each stage with its budget at ss_100C_1v60 for the latest
sink. Insertion is read as the propagated latency midway between the early
and late arrival, so that the constraints' 5% derates cancel, as the port
budgets take it.

=================  ============================================================  ===============
Stage              Structure                                                     Budget at ss
=================  ============================================================  ===============
pin and mux        ``mux2_8`` in the first row over the pin                      0.40 ns
trunk              one ``clkinv_16`` for each spine, beside the mux, upper       0.40 ns
                   layers to its spine
spine              ``clkinv_16`` at the centroid of up to 0.45 pF of unit heads  0.50 ns
unit head          the clock gate, or a stand-in clock buffer for free-running   0.50 ns
                   registers, at its unit's centroid
unit               one ``clkinv_16`` beside the head for each 0.45 pF of         0.50 ns
                   branches
branch             ``clkinv_16`` at the centroid of up to 0.45 pF of leaves      0.45 ns
leaf               ``clkbuf_16`` with at most 16 sinks and 0.12 pF               0.45 ns
=================  ============================================================  ===============

A unit is the set of registers that one head drives. ``clk_core`` has one
unit for each of its three clock gates and four for its free-running
registers and SRAM clock pins, cut by place to about the gated units' size.
``clk_cfg`` and ``clk_adc`` have one unit each, behind a stand-in. The
stand-in takes the gate's place, so that no branch is padded to match
another. Loads are estimated at the mean RC of met3 and met4, where the
router lays the clock nets. For the inverter stages, from trunk to branch,
the wire counts at 1.35 times the estimate, the detour that the routes of
``clk_core``'s trunk and spine took, and a unit's or trunk's inverters also
count the wire to their fixed place beside the head or the mux. No trunk
net branches: each carries one wire to one spine. Global routing is
resistance-aware throughout the flow, which keeps the trees' nets above the
leaves on met3 to met5 except at their pins; with the clock layers alone,
the router laid parts of a trunk on met1 and met2, whose resistance is 5.7
times met3's.

The units differ by size and place, so the flow balances them. The unit
whose latest arrival is the latest sets the bound, and every other unit is
slowed by sizing its head, until its earliest arrival is as late as it can
be with its latest within the bound. A stand-in takes a clock buffer or a
clock delay buffer, and a gated unit's inverter a smaller clock inverter.
``clk_cfg`` is held to ``clk_core``'s bound, since skew is held across the
two clocks together, so its stand-in is a clock delay buffer, with a second
clock buffer behind it where the ladder runs out: its 211 registers would
otherwise be reached about 0.8 ns before ``clk_core``'s. A gated unit whose
latest arrival still lies more than 0.15 ns before the bound gets a clock
buffer between the gate and its unit inverters, sized on the stand-ins'
ladder. Then each unit inverter, and each branch inverter below
it, is sized on its own in the same way, so that the spread inside a unit
falls too. A size is taken only while the slew at the cell's loads stays
within 0.55 ns at ss, and the tree stage stops if any clock cell's loads
see more than 0.6 ns, so that routing keeps 0.15 ns of the 0.75 ns limit.

``clk_adc``'s registers lie in the west strip (see `Regions`_), so its trunk
is short. Its falling-edge branch is built apart from the tree. One
``clkinv_8`` drives the 25 capture registers and takes the input of the
nearest leaf, so the rising-edge registers are not padded to it. In shift
the capture registers head the chains and take ``scan_in`` half a
``scan_clk`` period after the mean arrival of ``scan_clk``, which lies with
``clk_core``. The branch is therefore delayed ahead of its inverter, in steps
of one ``clkbuf_2`` (about 0.2 ns at ss), until those paths meet with 0.3 ns
to spare.

Every leaf is sized so that the clock pins see at most 150 ps of slew at
tt_025C_1v80. The trees are finished at the tree stage. The change stage on
the routed database holds every clock net, so that the trees that were
measured are the trees that are signed off.

Skew is held to 0.6 ns in each domain, and across ``clk_core`` and ``clk_cfg``
together. Insertion, skew, hold buffers by cause and utilization are measured
by the project's own scripts at the slow corner.

Resets
------

Each reset is asserted low and may be asserted at any time. The minimum
length of each is 200 ns. In ``clk_core`` and ``clk_cfg`` a reset is
synchronized on both edges (assertion and release) and every register that it
clears is reset synchronously, so that no register, and in particular no SRAM
pin register, changes between clock edges. In ``clk_adc``, resets are asserted
asynchronously and released through a synchronizer.

Each reset is synchronized in every domain that it clears: ``rst_core_n`` in
``clk_core`` and ``clk_adc``, ``rst_adc_n`` in ``clk_adc`` and ``clk_core``,
and ``rst_cfg_n`` in ``clk_cfg``. Each side of the FIFO is flushed by its own
synchronized reset, so no release needs the other side's clock, and a stopped
``clk_adc`` cannot hold the core in reset.

==============  ==========================================================
Reset           Effect
==============  ==========================================================
rst_core_n      Clears the engine, ring state, descriptors and the result
                register, and flushes the FIFO from both sides.
                ``desc_ready`` and ``res_valid`` are low. Accepted
                descriptors are lost. Table accesses complete with SLVERR.
rst_adc_n       Stops capture, restarts the timebase at zero and flushes the
                FIFO. In the core it aborts the frame in process, discards
                stored frames, and completes with the aborted flag, in order,
                every accepted descriptor whose result is not yet on
                ``res_data``, estimates already finished and waiting
                included. The result already presented is delivered
                unchanged. ``desc_ready`` stays low, after at most one
                cycle, until the core sees the release and every slot is
                free again.
rst_cfg_n       Returns the registers to their reset values (``CTRL.enable``
                0), holds every AXI ready and valid low. A frame in process
                finishes and accepted descriptors complete.
==============  ==========================================================

The ``rst_adc_n`` flush does not end with the release. It continues until
every descriptor accepted before the assertion has completed with the aborted
flag and its result has been taken, since only then are all slots free. A
descriptor accepted during the flush also completes with the aborted flag.

Minimum length
~~~~~~~~~~~~~~

In each domain a reset must pass its synchronizer and then reach the registers
at one more clock edge. In ``clk_core`` and ``clk_cfg`` that takes two
synchronizer stages and one edge, three cycles. In ``clk_adc`` the assertion
acts at once. The slowest clock, ``clk_cfg``, sets the length.

==========  =========  ==================  =====================================================
Domain      Period     200 ns in cycles    What the reset must cover
==========  =========  ==================  =====================================================
clk_cfg     24.242 ns  8.25                ``rst_cfg_n`` passes two synchronizer stages and one
                                           edge, 72.7 ns, plus the 0.8 ns edge window. The
                                           table access logic must also see ``rst_core_n``
                                           at a ``clk_cfg`` edge
clk_adc     16.0 ns    12.5                ``rst_adc_n`` and ``rst_core_n`` act at once on the
                                           capture registers and the FIFO write side. The
                                           release passes two stages, 32 ns
clk_core    12.121 ns  16.5                ``rst_core_n`` and ``rst_adc_n``: two synchronizer
                                           stages and one edge, 36.4 ns, before the engine,
                                           the SRAM pin registers and the FIFO read side clear
==========  =========  ==================  =====================================================

A handshake between clocks that a reset meets, such as a table access between
``clk_cfg`` and ``clk_core``, sees the reset at its next edge on each side,
within the same three cycles. The longest need is 72.7 ns in ``clk_cfg``. The 200 ns minimum is 2.75 times
that, which leaves margin for a reset source whose edges bear no relation to
any clock, and it gives the three resets one common rule.

Scan
----

In ``scan_mode`` each ``clock_mux`` selects ``scan_clk``, resets are held
released, clock gates are opened by ``scan_en`` on their SCE pins, and SRAMs
are deselected. ``scan_mode`` changes only with every clock stopped, and all
three resets are asserted before it falls and held for their minimum length
after it, so that the block leaves scan in its reset state.

Eight chains, stitched by placement, run through all three domains. A lockup
latch (``sky130_fd_sc_hd__dlxtn_1``) sits at every change of domain in a chain,
and the falling-edge sample registers start their chain. No chain ends on a
synchronizer's first stage. Scan flops replace plain ones after the
floorplan, and the chains are stitched after global placement.

Each chain runs in the same order: three or four falling-edge sample
registers, then ``clk_adc``, ``clk_core`` (gated branches included) and
``clk_cfg``, with a lockup latch at each of the two domain changes. The
chains hold 681 or 682 flops each (5,452 scan flops), and the flow's chain
report lists every element in order. A chain shifts one bit per ``scan_clk``
cycle, latches adding none. The tester changes ``scan_in`` only while
``scan_clk`` is high, 0.0 to 16.0 ns after its rising edge at the registers
(the pin edge plus the mean latency), and strobes ``scan_out`` in the last
16.0 ns before the next rising edge, as the port table gives. A change while
``scan_clk`` is low would race the falling-edge registers that head the
chains, whose clock arrives some nanoseconds after the falling pin edge.
``scan_en`` changes only with ``scan_clk`` stopped, at least one period
before its next rising edge.

The falling-edge registers take ``scan_in`` half a period after the rising
edge from which its budget counts. With ``scan_in`` beside ``clk_adc`` below
the west strip, that path has 20.0 - 16.0 - 1.2 = 2.8 ns at ss for its wire
and setup, so their clock branch needs no delay of its own.

Port timing
-----------

The sample port is timed at the pin, because ``clk_adc`` is forwarded with the
data. Every other budget counts from the mean clock arrival at the registers.
Setup uncertainty is 3% of each period (0.364 ns on ``clk_core``, 0.728 ns on
``clk_cfg``, 0.48 ns on ``clk_adc`` and 1.2 ns on ``scan_clk``), and hold
uncertainty is 50 ps.

==================================  =====  =======================================  ====================
Ports                               Mode   Input min, max                           Output min, max
==================================  =====  =======================================  ====================
adc_data, adc_window                func   1.0, 7.2 ns after the clk_adc pin edge
desc_*, res_*                       func   0.3, 7.9 ns                              0.0, 7.9 ns
s_axi_*, irq                        func   0, 40% of clk_cfg (9.697 ns)             0, 9.697 ns
scan_in, scan_en, scan_out          shift  0.0, 16.0 ns                             0.0, 16.0 ns
==================================  =====  =======================================  ====================

The AXI and scan minimums are not given by the requirements, so hold is
checked there from zero.

Sample port
~~~~~~~~~~~

A word is valid at the pin from 7.2 ns after its ``clk_adc`` edge until the
next word starts changing at 16.0 + 1.0 = 17.0 ns, an eye of 9.8 ns centred at
12.1 ns. The input registers capture on the falling edge, at 8.0 ns at the pin,
which reaches them at about 10.6 ns behind the tree's 2.6 ns at ss. It leaves
10.6 - 7.2 = 3.4 ns, less 0.48 ns of uncertainty, for the input wire and
setup, and 17.0 - 10.6 = 6.4 ns of hold.
A rising-edge capture behind the same tree would sample at 19.0 ns, after the
next word has started at 17.0 ns, and would need about 2 ns of hold delay on
25 inputs.

Framer port
~~~~~~~~~~~

The framer sits beyond the line DSP with no flops between, so 7.9 ns, 65% of
the period, is used outside. Inside, 12.121 - 7.9 - 0.364 = 3.857 ns remain,
less about 0.6 ns for derates and the skew of the port registers against the
mean arrival. About 3.2 ns is enough for a flop and a buffer but not for
logic, so every framer output comes straight from a flip-flop, and every
framer input but ``res_ready`` goes into a flip-flop with no logic ahead of it.
``desc_ready`` is computed one cycle ahead. ``res_ready`` is the one input
with logic behind it. It drives only the next state of ``res_valid``
(``res_valid`` stays set while ``res_ready`` is low), which takes about 2.3 ns
of the 3.2 ns at ss, and ``res_data`` loads only while ``res_valid`` is 0, so a
result is presented until taken and taken once. The 0.3 ns input minimum
meets the port registers' hold at ff with hold buffers, reported under I/O.

AXI4-Lite and scan
~~~~~~~~~~~~~~~~~~

The AXI budget leaves 24.242 - 9.697 - 0.728 = 13.817 ns inside the block, so
the register logic needs no special structure. The scan budget leaves 40.0 -
16.0 - 1.2 = 22.8 ns inside.

SRAM timing
-----------

The macros have Liberty models at the typical corner only (tt, 1.80 V, 25 C),
so every figure in this section is an estimate. The constraints scale the
macros' delays and timing checks to each corner with factors derived from the
standard cells. At the middle point of the delay tables (input slew 0.12 ns,
load 9.5 fF), the ss/tt delay ratio of 24 common sky130hd cells (inverters,
buffers, NAND, NOR, AND, OR, XOR, XNOR, AOI and OAI gates, multiplexers,
adders, flip-flops, a delay cell and a clock buffer) lies between 1.46 and
2.69, and the ff/tt ratio between 0.46 and 0.88. The factors take the ends of
these ranges, rounded outward, for the side that each check loses on, and at
least the sign-off's 10% for a typical-only view elsewhere.

=============  ==========================  ===============================
Corner         Early factor (hold paths)   Late factor (setup paths, checks)
=============  ==========================  ===============================
ss_100C_1v60   0.9                         2.7
tt_025C_1v80   0.9                         1.1
ff_n40C_1v95   0.45                        1.1
=============  ==========================  ===============================

Hold checks keep the view's own time, -0.056 ns on every input pin. The
macro's internal clock path slows at ss and speeds up at ff like any cell's,
so that negative time is no margin there, and at ss and ff every SRAM input
pin must have a hold requirement of at least zero plus the 50 ps hold
uncertainty. The constraints set the hold uncertainty of the SRAM clock pins
to 0.050 + 0.056 = 0.106 ns at ss and ff, in both modes, so that every input
pin's requirement is 0.106 - 0.056 = 0.050 ns. At tt the pins keep the
clock's 50 ps, and the requirement is -0.006 ns.

In OpenSTA a pin's uncertainty replaces its clock's, so these pins also need
a setup uncertainty. Sign-off holds a pin's value to the limit of every clock
of the mode, so they take the largest: 0.728 ns (``clk_cfg``) in ``func`` and
1.2 ns (``scan_clk``) in ``shift`` and in the flow's constraints. Only
``clk_core`` reaches them in ``func``, so its SRAM setup checks carry
0.364 ns more than its own 3%.

Writes and addresses
  The wrapper's pin registers launch at the rising edge and the macro samples
  at the next one, a full period ahead. The macro's setup check of 0.103 ns
  becomes 0.28 ns at ss. Hold at ff is the closer case. The requirement of
  0.050 ns stands against the pin register's clock-to-output and the skew
  between the register and the macro, so these pins may take hold buffers,
  reported under macro.

Reads
  The macro drives ``dout`` after the falling edge, 0.38 to 0.53 ns later for
  the 512 x 32 macro and 0.34 to 0.48 ns for the 256 x 32, and the capture
  register takes it at the next rising edge, half a period, 6.06 ns, later. At
  ss the delay becomes at most 1.43 ns. With 0.364 ns of uncertainty and up to
  0.6 ns of skew between the macro and the register, about 3.6 ns remain for
  the wire and the register's setup, so every ``dout`` goes into a register
  next to the macro before any logic. Hold is not at risk, since the data
  changes half a period after the capturing edge.

Clock pulse
  The minimum pulse width of 0.978 ns (512 x 32) and 0.896 ns (256 x 32)
  becomes 2.64 ns at ss, against 6.06 ns high and low phases of ``clk_core``.
  A clock mux switched with clocks running could cut a shorter pulse, which is
  why the muxes switch only with clocks stopped.

Floorplan
---------

The floorplan is laid out from the data flow. Samples enter on the west
edge, pass the ring macros to the correlator and the transform in the middle,
and results leave on the east edge. The outline was fixed at RTL freeze from
the synthesized cell area of the frozen netlist.

Size
~~~~

Utilization counts the macros with the standard cells, as the flow's
``CORE_UTILIZATION`` and the sign-off both do. The 45% is taken at the
floorplan on the synthesized netlist and the macros, before taps and scan
flops are added. The project's own check also reports the placed figure with
taps and scan flops, which reads about two points higher.

=======================  ========  ===================  =================
Macro                    Count     Size (LEF)           Area
=======================  ========  ===================  =================
32 x 512 (2 kbyte)       6         683.10 x 416.54 um   1.707 mm2
32 x 256 (1 kbyte)       2         479.78 x 397.50 um   0.381 mm2
total                    8                              2.089 mm2
=======================  ========  ===================  =================

The frozen netlist has 398,096 um2 of standard cells, so 45% needs
(2.089 + 0.398) / 0.45 = 5.526 mm2 of core. At 1.5:1, long east to west,
that is 706 rows of 2.72 um, a core of 2,877.76 x 1,920.32 um (1.499:1) at
(10.12, 19.04). The cells then cover about 12% of the area between the
macros, so the placement density target of 0.6 keeps logic packed beside the
macros that it talks to. The die keeps about 10 um outside the core on every
side, 2,898.00 x 1,950.24 um, because port 1 of the six single-port macros
faces the core edge and its tie-offs must be reached from outside the core.

Macros
~~~~~~

The flow places the macros by script and by name. Positions are lower-left
corners in the core, in um.

=========================================  =================================  ===========  ===========================
Macros                                     Position                           Orientation  Pins
=========================================  =================================  ===========  ===========================
ring 0, ring 1, bin store (south row)      (176.2, 0), (919.3, 0),            MX           port 0 faces north
                                           (1,662.4, 5.2)
ring 2, ring 3, code table (north row)     (176.2, 1,497.6), (919.3,          R0           port 0 faces south
                                           1,497.6), (1,662.4, 1,516.7)
twiddle 0, twiddle 1 (middle band)         (656.4, 752.0), (1,539.5, 752.0)   R0           port 0 south, port 1 north
=========================================  =================================  ===========  ===========================

The south row sits flush with the south core edge and the north row 3.4 um
under the north edge. Every macro's top edge lies 0.8 to 1.6 um above a 6.9 um
global routing cell boundary, which routes well at the macros' pins, so the
bin store rises 5.2 um off the south edge. Neighbouring macros in a row are
60 um apart, and each macro keeps a 40 um halo. Between the rows and the twiddle
pair the channels are about 330 um high, 250 um once the halos are taken off.

The twiddle macros stand 200 um apart, so that a channel joins the channels
above and below the pair. The transform reads both ports of both copies, and
port 0 faces south and port 1 north, so its logic lies on both sides of the
pair. In release 1.0, with a 60 um gap, about 300 nets joined the two sides
(298 in the placement of that release), and they ran round the pair's ends,
one of them 1,450 um long. Half of the vertical tracks of met2 (0.46 um pitch)
and met4 (0.92 um pitch) carry 0.5 x (1/0.46 + 1/0.92) = 1.63 nets an um, so
300 nets need 184 um. The channel is 200 um wide, with 120 um of rows between
the halos for the transform's clock gate and the logic that joins its two
halves. The pair, 2 x 683.1 + 200 = 1,566.2 um wide, is centred in the core.

Regions
~~~~~~~

West strip
  x below 176 um, west of the first macro column. The ``clk_adc`` domain
  (capture, timebase, FIFO write side and the release synchronizers) beside
  the sample pins. The placer pulls the coarse count and the FIFO storage
  toward the ring controller, which reads them across the FIFO crossing, so
  after global placement the flow moves every register that ``clk_adc``
  clocks into the strip, with each logic cell whose fan-in and fan-out reach
  only such registers. Those paths are bounded by the crossing's 12.121 ns.
  The cells that stood east of the strip are spread over its width in bands,
  at half the rows' area. The floorplan check holds every ``clk_adc``
  register west of the first macro column.

Middle band
  The ring controller and the correlator west and north of the twiddle pair,
  and the transform in the channels below, above and between the twiddle
  macros, bin A's datapath next to port 0 and bin B's next to port 1.

East region
  x from 2,142 um, the end of the two rows, to 2,879 um, free of macros except
  that twiddle 1 reaches 80 um into it at mid-height. It holds the fit, the
  sequencer, the framer registers at the east edge, and the AXI registers in
  its north part under their pins.

Pins
~~~~

===========================  ============================================  =====
Edge                         Ports                                         Pins
===========================  ============================================  =====
west                         adc_data, adc_window                          25
south, west strip            clk_adc, rst_adc_n, scan_in                   10
east                         desc_*, res_*                                 128
north, east region           s_axi_*, irq                                  107
south, east region           clk_core, clk_cfg, at the west end            2
south, east region           scan_clk, rst_core_n, rst_cfg_n, scan_mode,   13
                             scan_en, scan_out
===========================  ============================================  =====

The clock, reset and scan pins sit on the south edge of the east region and
of the west strip, since the macro rows cover the rest of that edge.
``clk_core`` and ``clk_cfg`` enter at the west end of the east region's south
edge, the free point of that edge nearest their sinks. Each ``scan_in`` sits
beside ``clk_adc`` below the west strip, where the ``clk_adc`` domain and the
falling-edge registers that head the chains lie, about 1 mm north of the
pins. Each ``scan_out`` sits with the other scan pins in the east region,
whose ``clk_cfg`` registers end the chains. The 107 AXI pins take the 737 um
of the north edge over the east region, a pitch of 6.9 um.

Power grid
~~~~~~~~~~

Signals and the grid use met1 to met5. The grid has met1 rails along the rows,
vertical met4 straps and horizontal met5 straps. Each SRAM's met4 supply ring
is joined to the met5 straps by a macro grid. The supplies are ``vccd1`` and
``vssd1``. The block is fed at the west and east ends of its met5 straps,
where the chip grid joins it, and these feed points are the sources of the
static IR analysis. The analysis takes 6 mW for each SRAM, 48 mW for the
eight, on top of the cells' power from the workload's activity, and the drop
is held to 3% of the supply on each rail.

Targets
-------

=========================  ==================================================================
Target                     Value
=========================  ==================================================================
setup                      met at ss_100C_1v60 (1.60 V, 100 C)
hold                       met at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
uncertainty                3% of the period for setup, 50 ps for hold
skew                       0.6 ns in each domain, clk_core and clk_cfg taken together
insertion delay            3.5 ns on clk_core and clk_cfg, 3.0 ns on clk_adc
hold buffers               under 8% of the standard-cell area, reported by cause
                           (crossing, macro, scan, I/O)
static IR drop             3% of the supply on each rail, with 6 mW for each SRAM
utilization                45% at the floorplan, macros counted
throughput                 18,000 clk_core cycles a frame at most, sustained
=========================  ==================================================================
