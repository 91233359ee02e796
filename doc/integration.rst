PIGNUT-TDE integration notes
============================

PIGNUT-TDE is delivered as one hard block, ``pignut_tde``, for a sky130hd
chip. It takes ADC samples on its west edge, descriptors from the framer and
results back to it on its east edge, and AXI4-Lite register accesses on the
north edge. Clocks, resets and every scan pin enter on the south edge. The
block uses met1 to met5 for its signals and its grid, so you route nothing
over it. The ports and registers are specified in *PIGNUT-TDE interface*, and
the datapath, the clocking and the floorplan in *PIGNUT-TDE specification*.

Several figures below come from a routed run of the block and change with
the next one. Each names its run. The released design is run 021, built at
commit ``20ec8d4``. Its sign-off reads SIGNOFF OPEN with 26 checks passed.
Two groups stay open. The electrical group finds 38 pins over the slew limit
at ss, and the constraint group objects to the SRAM hold derate described
in `SRAM timing`_. The block is therefore not signed off.

.. contents::
   :local:

Clocks
------

==========  =====================  ========================================================  ==========
Clock       Period                 What you provide                                          Duty cycle
==========  =====================  ========================================================  ==========
clk_core    12.121 ns (82.5 MHz)   the modem PLL output                                      50%
clk_cfg     24.242 ns (41.25 MHz)  the same PLL output divided by 2, in the window below     50%
clk_adc     16.0 ns (62.5 MHz)     the ADC deserializer's forwarded clock                    50%
scan_clk    40.0 ns (25 MHz)       a tester pin, running only while ``scan_mode`` is 1       50%
==========  =====================  ========================================================  ==========

The block uses the falling edges of ``clk_core`` (SRAM read data) and
``clk_adc`` (sample capture), and its constraints take every clock at a 50%
duty cycle. Another duty cycle moves both margins and is not covered.

``clk_adc`` is asynchronous to the other clocks. Paths between ``clk_core``
and ``clk_cfg`` are timed, so you must derive ``clk_cfg`` from the same PLL
output as ``clk_core``. Every rising edge of ``clk_cfg`` must come with a
rising edge of ``clk_core``, and at the block's pins it must lie between
0.2 ns before and 0.8 ns after that edge, at every corner. That window must
hold the divider's clock-to-output delay and the difference between the two
routes to the block. The block's constraints add the window to the
uncertainty of every path between the two clocks and close those paths at
both ends of it. Outside the window nothing is covered. The Liberty models
contain no path between the two clocks, so a chip timing run with them cannot
check the window for you.

Inside the block the ``clk_cfg`` tree is built toward the mean latency of
the ``clk_core`` tree. In run 021 its mean arrival is 0.50 ns earlier at ss
(see the latencies under `Port budgets`_).

Sample port
-----------

The ADC changes ``adc_data`` and ``adc_window`` on the rising edge of
``clk_adc``, and it forwards that clock with them, so the port is timed at
the block's pins against the ``clk_adc`` pin. You must route the 25 data pins
and ``clk_adc`` so that each word is stable at the block's pins from 7.2 ns
after its rising ``clk_adc`` edge until 1.0 ns after the next rising edge,
that is 17.0 ns, at every corner. The budget outside the block is 1.0 ns at
least and 7.2 ns at most.

The block takes the word on the falling edge, 8.0 ns after the rising edge at
the pin, in registers at the south end of the west edge with no logic ahead
of them. The sample point lies after the falling pin edge by the latency of
their clock branch, which ends in one ``clkinv_8`` for all 25 registers.
These registers also head the scan chains, so the tree stage puts delay
steps ahead of the inverter to give the shift paths from ``scan_in`` their
margin. In run 021 it put three ``clkbuf_2`` steps there. The trim stage on
the routed block (``flow/scripts/falling_trim.tcl``) then took out the two
nearest the inverter, so one step remains. The capture registers now lie
within 0.5 ns of the mean ``clk_adc`` arrival, as sign-off's port check
requires (0.34 ns at ss in run 021), and the shift paths from ``scan_in``
keep +0.34 ns of setup slack at ss.

==========================================  ==================  ===================
Figure (run 021)                            Value               Corner
==========================================  ==================  ===================
falling-edge branch, latest register        3.46 ns             ss
sample point after the rising pin edge      about 11.5 ns       ss
worst setup slack on ``adc_*``              +1.34 ns            ff
worst hold slack on ``adc_*``               +5.65 ns            ss
==========================================  ==================  ===================

The branch latency is taken midway between the early and the late arrival
of the falling edge at that register (3.29 and 3.64 ns), as sign-off takes
register arrivals.

Setup is closest at ff, where the tree is fastest and the sample point
earliest, and hold at ss, where it is latest.

Port budgets
------------

The framer, AXI and scan budgets count from the mean arrival of the port's
clock at the block's registers, as the block's sign-off takes them. The
sample port counts from the ``clk_adc`` pin. An output budget is the time
left outside the block before the far register's edge.

The last two columns give run 021's worst slacks over the three corners, with
the corner where each was found. They are the block's own constraints on the
hand-off netlist and sign-off's extraction, timed port by port in the
hand-off's constraint check, whose worst slacks equal sign-off's.

=============  ========================================  =====================  =============  ==============  ==============
Ports          Names                                     Counted from           Min, max       Setup, run 021  Hold, run 021
=============  ========================================  =====================  =============  ==============  ==============
sample in      adc_data[23:0], adc_window                rising clk_adc at pin  1.0, 7.2 ns    +1.34 ns (ff)   +5.65 ns (ss)
framer in      desc_valid, desc_window_start,            mean clk_core arrival  0.3, 7.9 ns    +1.99 ns (ss)   +0.19 ns (tt)
               desc_code, desc_burst_id, res_ready
framer out     desc_ready, res_valid, res_data           mean clk_core arrival  0.0, 7.9 ns    +1.39 ns (ss)   +0.26 ns (ff)
AXI4-Lite in   s_axi_* inputs                            mean clk_cfg arrival   0.0, 9.697 ns  +10.05 ns (ss)  +0.12 ns (ff)
AXI4-Lite out  s_axi_* outputs, irq                      mean clk_cfg arrival   0.0, 9.697 ns  +8.73 ns (ss)   +0.30 ns (ff)
scan in        scan_in[7:0], scan_en (shift mode)        mean scan_clk arrival  0.0, 16.0 ns   +0.34 ns (ss)   +20.21 ns (ff)
scan out       scan_out[7:0] (shift mode)                mean scan_clk arrival  0.0, 16.0 ns   +18.94 ns (ss)  +0.21 ns (ff)
resets         rst_core_n, rst_cfg_n, rst_adc_n          none, asynchronous     see `Resets`_
=============  ========================================  =====================  =============  ==============  ==============

The framer sits beyond the line DSP with no flops between, so it gets 7.9 ns,
65% of the period, in each direction. Every framer output comes straight from
a flip-flop, and every framer input but ``res_ready`` goes straight into one.
The AXI budgets are 40% of the ``clk_cfg`` period and the scan budgets 40% of
the ``scan_clk`` period. ``scan_mode`` is static and has no timed path.

The Liberty models' arcs run from the block's clock pins and include the
block's own clock-tree latency. A chip timing run with them therefore needs no
latency figure from you, and neither do your own constraints. Each clock pin
also carries that latency as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. When you build the chip's clock trees, take it
as the pin's insertion delay, so that the framer's and the AXI master's
registers are balanced against the block's port registers. The ``clk_cfg``
phase window above is yours to meet, because the models cannot check it.

============  ========  ========  ========
Mean latency  ss        tt        ff
============  ========  ========  ========
clk_core      4.34 ns   2.41 ns   1.60 ns
clk_cfg       3.84 ns   2.12 ns   1.41 ns
scan_clk      6.48 ns   3.64 ns   2.42 ns
============  ========  ========  ========

These are the mean clock arrivals at the block's registers in run 021's
sign-off, which the budgets count from. Sign-off's port check holds every
port register near that mean. At ss the farthest lies 0.22 ns from it in
``clk_core``, 0.52 ns in ``clk_cfg`` and 1.05 ns in ``scan_clk``.

The framer must also meet the obligations in *PIGNUT-TDE interface*, section
*Framer obligations*.

Resets
------

``rst_core_n``, ``rst_cfg_n`` and ``rst_adc_n`` are active low, asynchronous
to every clock, and may be asserted at any time. Each must stay asserted for
at least 200 ns, and none needs a timing relation to any clock. The block's
constraints bound the path from each reset pin to its synchronizers at
12.121 ns and check no hold on it. In ``clk_core`` and ``clk_cfg`` a reset
passes a two-stage synchronizer on assertion and on release, so it acts only
while those clocks run. In ``clk_adc`` a reset asserts at once, even with
``clk_adc`` stopped, and releases at the second rising ``clk_adc`` edge, so a
stopped ``clk_adc`` keeps only that side in reset.

==========  =========================  ===============================  ========================================
Reset       Synchronized in            Clocks that must run while held  What it clears
==========  =========================  ===============================  ========================================
rst_core_n  clk_core, clk_adc          clk_core, clk_cfg                the engine, descriptors, the result
                                                                        register and both FIFO sides
rst_adc_n   clk_adc, clk_core          clk_core                         capture, the timebase and the FIFO. It
                                                                        completes accepted descriptors with the
                                                                        aborted flag
rst_cfg_n   clk_cfg                    clk_cfg                          the registers, ``CTRL.enable`` included
==========  =========================  ===============================  ========================================

The 200 ns covers the slowest need, 72.7 ns in ``clk_cfg`` (two
synchronizer stages and one edge, plus the 0.8 ns edge window), with margin
for a reset source whose edges bear no relation to any clock.
``rst_core_n`` must also reach the table access logic at a ``clk_cfg`` edge,
which is why ``clk_cfg`` must run while it is held.

At power-up, start the clocks, assert all three resets, hold them for at
least 200 ns, and release them in any order. Software then loads the code
and twiddle tables while ``CTRL.enable`` is 0 and sets ``CTRL.enable`` to 1.
No reset clears the tables, so they need loading only after power-up.

Each reset can also be used alone. ``rst_core_n`` loses every accepted
descriptor, so you must reset the framer's record of outstanding descriptors
with it. ``rst_adc_n`` restarts the timebase at zero, and results of the
descriptors accepted before it return with the aborted flag. ``rst_cfg_n``
abandons an AXI access in progress with no response, so you must reset the
AXI master with it. The full outcome of each reset is given in *PIGNUT-TDE
interface*, section *Resets*.

Scan
----

``scan_mode`` selects ``scan_clk`` on every clock mux, holds the resets
released and deselects the SRAMs. It may change only while every clock is
stopped, because a mux switched with clocks running can cut a pulse shorter
than the SRAMs' minimum. ``scan_en`` selects shift when high and opens every
clock gate. It may change only while ``scan_clk`` is stopped, at least one
``scan_clk`` period (40 ns) before the next rising edge. A chain
shifts one bit per ``scan_clk`` cycle. You change ``scan_in`` only while
``scan_clk`` is high, 0.0 to 16.0 ns after its rising edge at the registers
(the pin edge plus the mean latency), and strobe ``scan_out`` in the last
16.0 ns before the next rising edge. A change while ``scan_clk`` is low races
the falling-edge registers that head the chains (design review R28).

To enter scan, stop ``clk_core``, ``clk_cfg`` and ``clk_adc``, set
``scan_mode`` to 1, and then run ``scan_clk``. To leave scan, stop
``scan_clk``, assert all three resets, set ``scan_mode`` to 0, start the
functional clocks, and hold the resets for at least 200 ns before you release
them. The block then leaves scan in its reset state. While ``scan_mode`` is
1, and until those resets are released, the framer and AXI outputs carry
shifted state, and the framer and the AXI master must ignore them.

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. Each chain passes the
falling-edge sample registers, then ``clk_adc``, ``clk_core`` and
``clk_cfg`` flops, with a lockup latch (``sky130_fd_sc_hd__dlxtn_1``) at each
of its two changes of domain. The latches add no bit to the shift length.
The lengths below are those of run 021, from the chain report that the
flow's scan stitching writes (``scan_chains.txt`` in the flow's reports).
They change with each placement.

=====  =====  ============  ========  =========  ========  ==============
Chain  Flops  Falling edge  clk_adc   clk_core   clk_cfg   Lockup latches
=====  =====  ============  ========  =========  ========  ==============
0      682    4             74        578        26        2
1      682    3             75        577        27        2
2      682    3             75        577        27        2
3      682    3             75        577        27        2
4      681    3             75        577        26        2
5      681    3             75        577        26        2
6      681    3             75        577        26        2
7      681    3             75        577        26        2
all    5,452  25            599       4,617      211       16
=====  =====  ============  ========  =========  ========  ==============

The report lists every element of each chain in shift order.

Pins and outline
----------------

The core is 2,877.76 x 1,920.32 um (1.5:1) at (10.12, 19.04) in a die of
2,898.00 x 1,950.24 um (run 031). The figures in these notes are still run
021's, whose core was 2,879.14 x 1,917.60 um in a die of 2,899.38 x
1,947.52 um. The pin sides below hold for both. The LEF of the views at hand
gives the exact outline and pin positions.

The SRAM rows cover the south and north edges except at their ends. The west
strip lies west of the rows, and the east region east of them, about a
quarter of the width.

=====================================  ==================================================  =====
Edge                                   Ports                                               Pins
=====================================  ==================================================  =====
west, south end                        adc_data[23:0], adc_window                          25
east                                   desc_*, res_*                                       128
north, east region                     s_axi_*, irq                                        107
south, west strip                      clk_adc, rst_adc_n, scan_in[7:0]                    10
south, east region, west end           clk_core, clk_cfg                                   2
south, east region                     scan_clk, rst_core_n, rst_cfg_n, scan_mode,         13
                                       scan_en, scan_out[7:0]
=====================================  ==================================================  =====

The sample pins sit at the south end of the west edge and the scan inputs
beside ``clk_adc``, because the falling-edge sample registers head every
chain. The scan outputs sit with the other scan pins in the east region,
whose ``clk_cfg`` registers end the chains. ``clk_core`` and ``clk_cfg``
enter at the point of the south edge nearest their sinks that the macro row
leaves free.

Power
-----

The block's supply pins are ``VDD`` and ``VSS``, which feed the standard
cells and the SRAMs' ``vccd1`` and ``vssd1`` pins alike. The grid has met1
rails, vertical met4 straps and horizontal met5 straps. The met5 straps are
1.6 um wide, each net's at a 27.2 um pitch, with the two nets interleaved.
Your grid must join every met5 strap at both of its ends, on the west and
east edges of the core, where the block's static IR analysis places its
sources. In run 021 that is 70 straps on ``VDD`` and 71 on ``VSS``, with
140 and 142 feed points, at x = 11.12 um and 2,888.26 um, 1 um inside the
strap ends. The points move with the outline.

The analysis takes the feed points as ideal sources and the power of the
sustained workload at tt, with 6 mW added for each SRAM. The drop of your
grid up to the feed points adds to the block's own, so the sum must fit
within the chip's limit. The figures rest on the SRAMs' typical-only views
and the assumed 6 mW, so they are estimates.

Run 021's sign-off gave these drops.

========  ==============  ===============  =====  =============================================
Rail      Worst drop      Of 1.80 V        Limit  Worst point (run 021)
========  ==============  ===============  =====  =============================================
VDD       6.20 mV         0.34%            3%     u_dft/u_twiddle1/u_macro, (1,821.11, 979.33) um
VSS       6.02 mV         0.33%            3%     u_dft/u_twiddle1/u_macro, (1,821.11, 979.33) um
========  ==============  ===============  =====  =============================================

Run 021's power on the workload at tt was 106.40 mW, of which the SRAMs took
69.58 mW (their view's power plus the 6 mW each) and the clock network
12.75 mW.

SRAM timing
-----------

The SRAM macros have Liberty views at the typical corner only, so every SRAM
figure at ss and ff is an estimate. The constraints scale the views' delays
and checks by the corner ratios of 17 common standard cells against
tt_025C_1v80, with 10% on top, and only on the side that widens the window.
The factors below are the derates that they set on the SRAM cells.

=============  ==================  ==================  ==================  ==================
Corner         Delay, early        Delay, late         Setup check         Hold check
=============  ==================  ==================  ==================  ==================
ss_100C_1v60   0.90                2.34 (2.13 x 1.1)   3.27 (2.97 x 1.1)   1.0
tt_025C_1v80   0.90                1.10                1.10                1.0
ff_n40C_1v95   0.59 (0.66 x 0.9)   1.10                1.10                1.0
=============  ==================  ==================  ==================  ==================

The view's hold time is -0.056 ns on every input pin. The macro's internal
clock path slows at ss and speeds up at ff like any cell's, so a negative
typical hold time is no margin there. At ss and ff the hold requirement at
every SRAM input pin is therefore zero plus the 50 ps hold uncertainty, and
only tt keeps the view's -0.056 ns. The constraints write this as a hold
uncertainty of 0.106 ns on the SRAM clock pins at ss and ff, in both modes,
with a setup uncertainty of 0.728 ns in ``func`` and 1.2 ns in ``shift``
(see the specification's SRAM timing section). Run 021 was timed with the
earlier form, a hold check derate of 0 at ss and ff, which gives the same
requirement in ``func``. Sign-off's constraint check read that derate as
help, which kept its constraint group open. With the uncertainty, the check
passes on run 021's database (run 024).

=========================================  =================  =======
Figure (run 021, estimate)                 Slack              Corner
=========================================  =================  =======
SRAM input pins, setup                     +8.13 ns           ss
SRAM input pins, hold                      +0.106 ns          ff
SRAM read data into its register, setup    +1.79 ns           ss
=========================================  =================  =======

The hold figure is taken with the requirement of 0.050 ns. The port arcs of the block's Liberty models run between
pins and flip-flops only, so they do not depend on the SRAM views.

Hand-off views
--------------

``make -j4 handoff HANDOFF_RUN=NNN`` writes the views into ``build/handoff``
after a finished ``make signoff``, from the final database, sign-off's
extractions and its report. NNN is the run in runs/ that built the
database. The released views come from run 021's database, built with
``HANDOFF_RUN=021``, and ``build/handoff/manifest.txt`` records the commit,
the run and the sign-off verdict they rest on. The target starts no flow stage. It fails when a source is
missing, when an extraction is older than the database, when the GDS or the
database differs from the files that sign-off read, when the hold buffer
report is missing, or when one of its checks fails.

================================  ==========================================================
File                              Contents
================================  ==========================================================
pignut_tde.gds                    the routed block with fill and the SRAM macros, as sign-off
                                  read it
pignut_tde.lef                    abstract with the pins on their edges, one obstruction over
                                  the whole outline on every layer up to met5, and antenna
                                  gate and diffusion areas on the signal pins
pignut_tde.v                      gate-level Verilog of the routed block, with scan, fill and
                                  tap cells
pignut_tde_CORNER.spef            sign-off's extraction, with maximum RC at ss_100C_1v60,
                                  nominal at tt_025C_1v80 and minimum at ff_n40C_1v95
pignut_tde_CORNER.lib             timing model of the functional mode
pignut_tde_shift_CORNER.lib       timing model of the scan shift mode
pignut_tde_func.sdc               constraints of the functional mode
pignut_tde_shift.sdc              constraints of the scan shift mode
hold_buffers.txt                  the hold buffers by cause (crossing, macro, scan, I/O)
manifest.txt                      commit, run, sign-off verdict, check results, and the size
                                  and sha256 of every file
================================  ==========================================================

The constraints need no other file. Set ``::SIGNOFF_ROLE`` to ``slow``,
``typical`` or ``fast`` before you read them, because the SRAM derates, the
SRAM clock pins' hold uncertainty and the port delays differ by corner.
Every budget that the block's own constraints count from the mean clock
arrival at its registers is written as a number: the budget plus the clock
arrival at the register nearest that mean for an input, and the budget minus
that arrival for an output, with the early arrival in ``-min`` delays and
the late one in ``-max`` delays. On the netlist and SPEF of the folder they
give the same worst slack, the same worst slack at the SRAM input pins and
at every port, as the block's constraints, within 0.1 ps. The check reports
these warnings, which are expected: the fill and tap cells have no Liberty
and are linked as empty boxes, ``clk_cfg`` has no path from ``clk_core``
inside the block (STA-1062), and the SRAM derate passes 2 at the slow corner
(STA-0469).

Each Liberty model is written by ``write_timing_model`` in an OpenROAD
session with one corner, sign-off's extraction at that corner and the mode's
constraints without their driving cells, which the tool would count into
every arc. Your own drivers take their place. The models time each port
against its clock pin, with the block's clock tree inside the arcs. The
functional mode holds ``scan_mode`` and ``scan_en`` low and leaves the scan
ports untimed, so use the shift models in your scan shift mode. They time
``scan_in`` and ``scan_out`` against ``scan_clk``. ``scan_en`` has no arc,
since the shift constraints hold it high. The framer and AXI outputs also
get arcs from ``scan_clk``, because they carry shifted state, and you can
leave those paths untimed.

The input setup and hold arcs and the clock tree arcs are single values, not
tables of the input transition, and the clock-to-output arcs are tables of
the output load only. They all assume one transition at each input pin,
clock pins included: the one that ``sky130_fd_sc_hd__buf_2``, driven by an
ideal edge, gives that port's load inside the block at the model's corner.
The port's load is the pin capacitance in the model, so a ``buf_2`` on the
pin in your own timing run gives nearly the same transition. The hand-off
measures each transition with the driving cell of the block's constraints on
sign-off's extraction, and writes the models with the transitions alone,
without the driving cell's delay. A different transition at a pin changes
the delay of the block's first stage behind it, which the models do not
show. Behind a clock pin that stage is part of the clock tree, so the clock
tree arcs and every arc of that clock move with it. Check the transitions at
the block's pins in your timing, in particular at ss, where the difference
is largest.

The block routes signals on met1 to met5 and its grid straps cover the core
on met4 and met5, so the abstract leaves no layer open for the chip to route
across. The antenna gate area of a pin is the gate area of every cell input
on its net inside the block, and its diffusion area is that of the drivers
and antenna diodes on the net, both from the cells' LEF.

The models contain no path inside the block, the ``clk_core`` to ``clk_cfg``
paths included, so the phase window in `Clocks`_ is yours to meet. Their
arcs count from the clock pins, with the block's clock tree inside them, while
the block's own port budgets count from the mean clock arrival at its
registers, so compare them with the budgets above only after adding that
arrival. A model keeps one arc for each output, the longest path, so the hold
of the AXI handshake outputs (``awready``, ``wready``, ``arready``,
``bvalid``, ``rvalid``), which have logic behind them, reads optimistic in the
model. They carry no power, which you take from `Power`_.
