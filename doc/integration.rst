PIGNUT-TDE integration notes
============================

PIGNUT-TDE is delivered as one hard block, ``pignut_tde``, for the chip's
sky130hd core. The planned die is 2,960 x 1,980 um, long east to west, with
the sample port on the west edge, the framer port on the east edge, AXI4-Lite
on the north edge, and clocks, resets and scan on the south edge. The block
uses met1 to met5 for signals and its grid, so the chip routes nothing over
it. The outline is fixed at RTL freeze, and until then the figures are those
of the specification, section *Floorplan*.

This note lists what the chip must provide. The ports and registers are
specified in *PIGNUT-TDE interface*.

.. contents::
   :local:

Clocks
------

==========  ==========  =====================================================
Clock       Period      What the chip must provide
==========  ==========  =====================================================
clk_core    12.121 ns   the modem PLL output, 50% duty cycle
clk_cfg     24.242 ns   the same PLL output divided by 2, edge window below
clk_adc     16.0 ns     the ADC deserializer's forwarded clock, 50% duty cycle
scan_clk    40.0 ns     from a pin, used only while ``scan_mode`` is high
==========  ==========  =====================================================

Paths between ``clk_core`` and ``clk_cfg`` are timed, so you must deliver both
from one PLL output. Every rising edge of ``clk_cfg`` must come with a rising
edge of ``clk_core``, and at the block's pins it must lie between 0.2 ns before
and 0.8 ns after that edge, at every corner. The block's constraints close
every path between the two clocks at both ends of this window, and the block
balances its own ``clk_cfg`` tree to the mean latency of its ``clk_core``
tree. Outside the window, timing between the two clocks is not covered.

``clk_adc`` is asynchronous to the other clocks. The block uses the falling
edges of ``clk_core`` (SRAM read data) and ``clk_adc`` (sample capture), and
its constraints take both at a 50% duty cycle. Tell the block's owner of any
other duty cycle, because it eats into those margins.

Resets
------

``rst_core_n``, ``rst_cfg_n`` and ``rst_adc_n`` are active low and may be
asserted at any time. Hold each asserted for at least 200 ns with the clocks of
its domains running. ``rst_core_n`` and ``rst_cfg_n`` act through synchronizers
in ``clk_core`` and ``clk_cfg``, so they take effect only while those clocks
run. ``rst_adc_n`` acts at once in ``clk_adc``, and in the core through a
synchronizer on ``clk_core``.

At power-up, assert all three with the clocks running, hold them for 200 ns,
and release them in any order. Software then loads the code and twiddle tables
while ``CTRL.enable`` is 0 and sets ``CTRL.enable`` to 1. No reset clears the
tables, so they need loading only after power-up.

Each reset can also be used alone:

* ``rst_core_n`` loses every accepted descriptor. Reset the framer's record of
  outstanding descriptors with it.
* ``rst_adc_n`` restarts the block's timebase at zero, so timestamps before
  and after it belong to different timebases. Results of the descriptors that
  were accepted before it return with the aborted flag, and ``desc_ready``
  stays low until the framer has taken them.
* ``rst_cfg_n`` abandons an AXI access in progress with no response. Reset the
  AXI master with it.

Scan
----

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, that
run through all three clock domains with lockup latches where they cross.
``scan_mode`` must change only while every clock is stopped.

To enter scan, stop ``clk_core``, ``clk_cfg`` and ``clk_adc``, raise
``scan_mode``, and then run ``scan_clk`` with ``scan_en`` selecting shift or
capture.

To leave scan, stop ``scan_clk``, assert all three resets, lower
``scan_mode``, start the functional clocks, and hold the resets for at least
200 ns before you release them. The block then leaves scan in its reset state.
While ``scan_mode`` is high the framer and AXI outputs carry shifted state, so
the framer and the AXI master must ignore them until the resets are released.

Port timing
-----------

The chip must leave the block these budgets. The sample port is timed at the
pins against ``clk_adc``, which is forwarded with the data. Every other budget
counts from the mean clock arrival at the block's port registers, which the
block's Liberty models include.

==================================  =====  ===================================  ====================
Ports                               Mode   Inputs valid (min, max)              Outputs (min, max)
==================================  =====  ===================================  ====================
adc_data, adc_window                func   1.0, 7.2 ns after the clk_adc edge
                                           at the pin
desc_*, res_*                       func   0.3, 7.9 ns                          0.0, 7.9 ns
s_axi_*, irq                        func   0, 9.697 ns (40% of clk_cfg)         0, 9.697 ns
scan_in, scan_en, scan_out          shift  0.0, 16.0 ns                         0.0, 16.0 ns
==================================  =====  ===================================  ====================

For the sample port, route ``clk_adc`` and the 25 data pins so that each word
stays valid at the block's pins from 7.2 ns after its rising ``clk_adc`` edge
until 1.0 ns after the next one. The framer sits beyond the line DSP with no
flops between, and the block leaves it 7.9 ns, 65% of the period, in each
direction. Every framer output comes straight from a flip-flop and every
framer input but ``res_ready`` goes straight into one.

The framer must also meet the obligations in the interface, section *Framer
obligations*. In short, it offers each descriptor between the start of the
previous window and 32 ``clk_core`` cycles before its own window, holds it
until it is accepted, and skips a descriptor whose window has passed.

Power
-----

The supplies are ``vccd1`` and ``vssd1``, for the standard cells and the SRAMs
alike. The block's grid has met1 rails and met4 and met5 straps, and it is fed
at the west and east ends of its met5 straps, where the chip grid must join
it. The block's static IR analysis takes these feed points as ideal sources,
6 mW for each of its eight SRAMs, and holds the drop inside the block to 3% of
the supply on each rail. The chip grid's drop to the feed points adds to that,
so the chip must keep it within its own share of the chip's limit.

Hand-off views
--------------

``make -j4 handoff HANDOFF_RUN=NNN`` writes the views into ``build/handoff``
after a finished ``make signoff``, from the final database, sign-off's
extractions and its report. NNN is the run in runs/ that built the
database. The target starts no flow stage. It fails when a source is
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
``typical`` or ``fast`` before you read them, because the SRAM derates and
the port delays differ by corner. Every budget that the block's own
constraints count from the mean clock arrival at its registers is written as
a number: the budget plus the clock arrival at the register nearest that
mean for an input, and the budget minus that arrival for an output, with the
early arrival in ``-min`` delays and the late one in ``-max`` delays. On the
netlist and SPEF of the folder they give the same worst slack, and the same
worst slack at every port, as the block's constraints, within 0.1 ps. The
check reports these warnings, which are expected: the fill and tap cells
have no Liberty and are linked as empty boxes, ``clk_cfg`` has no path from
``clk_core`` inside the block (STA-1062), and the SRAM derate passes 2 at the
slow corner (STA-0469).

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

The block routes signals on met1 to met5 and its grid straps cover the core
on met4 and met5, so the abstract leaves no layer open for the chip to route
across. The antenna gate area of a pin is the gate area of every cell input
on its net inside the block, and its diffusion area is that of the drivers
and antenna diodes on the net, both from the cells' LEF.

The SRAM macros have typical-only timing models, scaled to the corners as the
specification describes in *SRAM timing*. Their figures are estimates. The
port arcs of the Liberty models run between pins and flip-flops only, so they
do not depend on the SRAM models.
