PIGNUT-TDE interface
====================

This document specifies what you see at the ports and registers of
``pignut_tde``, in enough detail to verify the block from its ports. The
datapath, the number formats, the table contents and the result fields are in
*PIGNUT-TDE specification*, which this document cites by section.

.. contents::
   :local:

Ports
-----

====================  ===  =====  ========  ==================================================
Port                  Dir  Width  Clock     Function
====================  ===  =====  ========  ==================================================
clk_core              in   1                82.5 MHz main clock
clk_cfg               in   1                41.25 MHz, divide-by-2 of the same PLL output
clk_adc               in   1                62.5 MHz, forwarded with adc_data
scan_clk              in   1                25 MHz scan shift clock
rst_core_n            in   1      async     core reset, active low
rst_cfg_n             in   1      async     register reset, active low
rst_adc_n             in   1      async     sample-port reset, active low
scan_mode             in   1      static    selects scan_clk for every domain
scan_en               in   1      scan_clk  scan shift enable
scan_in               in   8      scan_clk  scan chain inputs
scan_out              out  8      scan_clk  scan chain outputs
adc_data              in   24     clk_adc   two samples, earlier in bits 11:0
adc_window            in   1      clk_adc   window valid
desc_valid            in   1      clk_core  descriptor valid
desc_ready            out  1      clk_core  descriptor ready
desc_window_start     in   10     clk_core  window start *s*, the first lag searched
desc_code             in   2      clk_core  code set, 0 to 3
desc_burst_id         in   16     clk_core  burst ID, returned in the result
res_valid             out  1      clk_core  result valid
res_ready             in   1      clk_core  result ready
res_data              out  96     clk_core  {ID, TIME, QUAL}
s_axi_awaddr          in   12     clk_cfg   write address
s_axi_awvalid         in   1      clk_cfg   write address valid
s_axi_awready         out  1      clk_cfg   write address ready
s_axi_wdata           in   32     clk_cfg   write data
s_axi_wstrb           in   4      clk_cfg   write byte strobes
s_axi_wvalid          in   1      clk_cfg   write data valid
s_axi_wready          out  1      clk_cfg   write data ready
s_axi_bresp           out  2      clk_cfg   write response
s_axi_bvalid          out  1      clk_cfg   write response valid
s_axi_bready          in   1      clk_cfg   write response ready
s_axi_araddr          in   12     clk_cfg   read address
s_axi_arvalid         in   1      clk_cfg   read address valid
s_axi_arready         out  1      clk_cfg   read address ready
s_axi_rdata           out  32     clk_cfg   read data
s_axi_rresp           out  2      clk_cfg   read response
s_axi_rvalid          out  1      clk_cfg   read data valid
s_axi_rready          in   1      clk_cfg   read data ready
irq                   out  1      clk_cfg   interrupt, active high
====================  ===  =====  ========  ==================================================

Every transfer on the framer and AXI ports happens at a rising edge of the
port's clock at which valid and ready are both high. Port timing is given in
the specification, section *Port timing*.

Sample port
-----------

``adc_data`` and ``adc_window`` change on the rising edge of ``clk_adc`` and are
valid at the pins from 1.0 to 7.2 ns after it. The block captures them on the
falling edge. ``adc_data[11:0]`` holds the earlier sample and
``adc_data[23:12]`` the later one. How windows start and end, and how the
timebase and the coarse count relate to the pin, is given in the specification,
sections *Timebase and coarse count* and *Windows*.

Framer port
-----------

Descriptors
~~~~~~~~~~~

``desc_ready`` comes straight from a flip-flop and does not depend on
``desc_valid`` in the same cycle. It is high only while no descriptor is armed,
a slot is free, ``CTRL.enable`` is 1 and no reset or flush is in progress, and
it is never high in two consecutive cycles. It is set from the state of the
previous cycle, so while acceptance is allowed it alternates high and low, and
it can stay high for one cycle after ``CTRL.enable`` falls or after the core
first sees ``rst_adc_n``. A descriptor transferred in that cycle is accepted,
and it completes with the aborted flag if the flush has started. Each transfer
accepts one descriptor and reserves one of the four ring slots for it.

Every accepted descriptor gives exactly one result, unless ``rst_core_n`` is
asserted before that result is taken.

Results
~~~~~~~

``res_valid`` and ``res_data`` come straight from flip-flops. ``res_valid``
rises with ``res_data``, and both hold until the transfer, so a result is
transferred exactly once. ``res_valid`` does not depend on ``res_ready`` in the
same cycle. With ``res_ready`` held high, ``res_valid`` is low for exactly one
cycle between results, so at most one result leaves every other cycle.
Results leave in the order in which their descriptors were
accepted, and each transfer frees that descriptor's slot.

=================  =============================================  ======================  ======
QUAL               Meaning                                        TIME                    Metric
=================  =============================================  ======================  ======
0x0000 to 0x0FFF   estimate, metric in bits 11:0                  48.16 timestamp         0-4095
0x8000             no window came for the descriptor, or it may   0                       0
                   have passed during a reset
0x4000             window start + 255 exceeds PREFIX              coarse * 65536          0
0x2000             fewer than 4 used bins, or a zero denominator  (coarse + p) * 65536    0
0x1000             window cut short, or flushed by rst_adc_n      0                       0
=================  =============================================  ======================  ======

While ``res_ready`` is low the result is held, and the block goes on as far as
its slots allow. Descriptors are accepted while a slot is free, and their
windows fill their slots. Once every slot is held, ``desc_ready`` stays low,
every window that starts is discarded and counted, and a descriptor that is
being offered when a window passes completes with the no-window flag once it
is accepted. A window counts against the offered descriptor only if it reached
the pin after the offer (see `Descriptors and windows`_).

As an example, take four descriptors accepted and paired, ``res_ready`` low,
and the framer holding the fifth descriptor on the port while windows 5 to 60
pass. Windows 5 to 60 are discarded (WINDOW_DISCARDS reads 56). When
``res_ready`` rises, results 1 to 4 leave with their estimates, descriptor 5
is accepted and its result leaves with the no-window flag. The framer has
skipped descriptors 6 to 60, and descriptor 61 pairs with window 61.

Framer obligations
~~~~~~~~~~~~~~~~~~

The framer must:

* Offer each burst's descriptor after the previous burst's window has started
  at the pin, and at least 32 ``clk_core`` cycles before its own window's
  first word reaches the pin. The 32 cycles cover the descriptor's input
  register, the wait for ``desc_ready``, and the path of the window's first
  word through the capture registers and the FIFO, with margin, and they
  leave the offer settled (see `Descriptors and windows`_) before its window
  starts inside the block.
* Once it raises ``desc_valid``, hold it and the descriptor fields unchanged
  until the transfer.
* Skip, and never offer, a descriptor whose window has already started at the
  pin. Such a descriptor completes with the no-window flag, or takes the next
  burst's window if no descriptor is offered before that window.
* Treat every descriptor accepted before ``rst_core_n`` is released as lost,
  since no result will come for it.
* Ignore ``desc_ready``, ``res_valid`` and ``res_data`` while ``scan_mode`` is
  high and until the resets that follow scan are released.

Descriptors and windows
-----------------------

A window starts inside the block when its first word leaves the FIFO, 6 to 8
``clk_core`` cycles after that word reaches the pin (see the specification,
section *Windows*). A window counts against a descriptor only if it reached
the pin after the descriptor was offered. The core tells this by the offer's
age, counted in ``clk_core`` cycles from the first rising edge that samples
``desc_valid`` high with that descriptor (for a descriptor that follows a
transfer with ``desc_valid`` still high, the edge after the transfer edge).
The offer is settled at age 15, and every window that reached the pin before
the offer starts inside the block before then. The pairing rules are given in
the specification, section *Slots and pairing*. At the ports they give these
outcomes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Descriptor accepted after the previous window started and at least 32
       cycles before its own window reaches the pin
     - The window fills its slot, and the result carries the estimate or the
       flag that the frame gives.
   * - Window with no descriptor armed and none offered
     - Discarded. WINDOW_DISCARDS counts it and IRQ_STATUS bit 1 is set.
   * - Window that starts inside the block before the offer is settled,
       such as a window that reached the pin before the offer
     - Discarded and counted, even if the descriptor has been accepted and
       armed. The descriptor is not marked and takes its own window.
   * - Window that starts while a settled descriptor is offered but not
       accepted (slots full, ``CTRL.enable`` 0, or a flush)
     - The window is discarded and counted. The descriptor completes with the
       no-window flag when it is accepted.
   * - Extra window that reaches the pin after a descriptor's offer and before
       that descriptor's own window
     - The block cannot tell it from the burst's own window. It fills the
       armed descriptor's slot, or marks the offered descriptor as above, and
       the burst's own window is then discarded and counted. Later pairs do
       not shift.
   * - Armed descriptor whose window never comes
     - Completes with the no-window flag when the next descriptor's offer is
       settled, or at its timeout if that comes first. If no descriptor is
       offered before the next burst's window, it takes that window.
   * - Descriptor offered less than 32 cycles before its window reaches the
       pin
     - It takes the window, or the window is discarded and counted and the
       descriptor completes as one whose window never comes, depending on the
       crossing delay of the FIFO and the wait for ``desc_ready``. The block
       does not specify which.
   * - Descriptor offered after its window started at the pin
     - Its window is discarded and counted if it starts inside the block before
       the offer is settled. The descriptor then completes as one whose window
       never comes. This breaks the framer's obligations.
   * - Descriptor offered, or held on the port, while ``rst_core_n`` or
       ``rst_adc_n`` is asserted
     - If the offer is settled before the core sees the release (two rising
       ``clk_core`` edges after the pin), the descriptor completes with the
       no-window flag when it is accepted, because its window may have passed
       unseen. A descriptor offered later is served normally.
   * - Window whose ``adc_window`` falls before its 512th word
     - The armed descriptor completes with the aborted flag.
   * - Window longer than 512 words
     - Words after the 512th are ignored.
   * - Armed descriptor whose slot has not received its 512th word within
       WINDOW_TIMEOUT cycles of acceptance
     - Completes with the no-window flag if its window never started, or the
       aborted flag if it started.
   * - Window start + 255 greater than the PREFIX latched at acceptance
     - The descriptor takes its window and completes with the window-error
       flag.
   * - Window in progress when ``rst_adc_n`` is released
     - Ignored, neither taken nor counted.
   * - Window in progress when ``rst_core_n`` is released
     - Neither taken nor counted, because its first word was flushed with
       the FIFO.

Registers
---------

Offsets are byte addresses, and address bits 1:0 are ignored. Table words
are selected by address bits 9:2 in the code table and 10:2 in the twiddle
table. Registers are
32 bits wide. Unused bits read as zero and ignore writes. Writes honour
``s_axi_wstrb`` for registers, and table writes ignore it and write the whole
word. Writes to STATUS and ID are ignored. Offsets below 0x400 that the table
does not list read as zero and ignore writes. All of these complete with
OKAY.

.. list-table::
   :header-rows: 1
   :widths: 8 16 7 16 7 12 34

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CTRL
     - 0
     - enable
     - RW
     - 0
     - 1 lets the block accept descriptors
   * -
     -
     - 8
     - twiddle_copy
     - RW
     - 0
     - twiddle copy (0 or 1) that table reads return, sampled when a table
       read starts
   * - 0x004
     - STATUS
     - 0
     - tables_open
     - RO
     - 1
     - table access allowed
   * -
     -
     - 1
     - busy
     - RO
     - 0
     - a frame is in process
   * -
     -
     - 2
     - armed
     - RO
     - 0
     - a descriptor is armed
   * -
     -
     - 3
     - result_pending
     - RO
     - 0
     - a result is presented on the framer port
   * -
     -
     - 6:4
     - slots
     - RO
     - 0
     - slots in use, 0 to 4
   * -
     -
     - 7
     - flush
     - RO
     - 0
     - ``rst_adc_n`` flush in progress
   * - 0x008
     - PREFIX
     - 10:0
     - prefix
     - RW
     - 0x100
     - cyclic prefix length in samples
   * - 0x00C
     - WINDOW_TIMEOUT
     - 23:0
     - timeout
     - RW
     - 0xFFFF
     - ``clk_core`` cycles from acceptance to the 512th word (65,535 is
       794 us)
   * - 0x010
     - WINDOW_DISCARDS
     - 15:0
     - count
     - RW
     - 0
     - windows that fill no slot, saturating at 0xFFFF. Any write
       clears it, whatever its strobes.
   * - 0x014
     - IRQ_STATUS
     - 0
     - result
     - W1C
     - 0
     - a result was transferred
   * -
     -
     - 1
     - discard
     - W1C
     - 0
     - a window was discarded
   * -
     -
     - 2
     - flagged
     - W1C
     - 0
     - a result with a flag was transferred
   * - 0x018
     - IRQ_ENABLE
     - 2:0
     - enable
     - RW
     - 0
     - enables for IRQ_STATUS bits 2:0
   * - 0x01C
     - ID
     - 7:0
     - lags
     - RO
     - LAGS
     - correlator lags (0x20 at 32)
   * -
     -
     - 31:16
     - code
     - RO
     - 0x5444
     - block code
   * - 0x400
     - CODE_TABLE
     - 31:0
     - 256 words
     - RW
     - none
     - code chips, bin indices and reference phases
   * - 0x800
     - TWIDDLE_TABLE
     - 31:0
     - 512 words
     - RW
     - none
     - {sin, cos}. Writes go to both copies.

The contents of both tables are given in the specification, sections *Code
table* and *Twiddle table*. Word *i* of a table is at the table's offset plus
4 *i*. No reset clears a table.

STATUS reads 0x0000_0001 once the core is out of reset, with ``CTRL.enable`` 0
and nothing accepted.
It is a ``clk_core`` register that holds the core's state one ``clk_core``
cycle late, and it reads all zero while ``rst_core_n`` holds the core in
reset. Bit 0 is 1 when the core's ``CTRL.enable`` is 0, no slot is in use, no
descriptor transfer is being registered, ``desc_ready`` is low, nothing is
armed and the engine is idle. The flush bit is set from the assertion of
``rst_adc_n`` until the reset is released and every slot is free again.

IRQ_STATUS bit 0 is set on every result transfer, bit 1 on every discarded
window, and bit 2 on every transfer of a result whose QUAL has a flag. Writing
1 to a bit with ``s_axi_wstrb[0]`` set clears it, and an event in the cycle of
that write leaves the bit set. ``irq`` is registered, and it is high one ``clk_cfg``
cycle after any bit of IRQ_STATUS AND IRQ_ENABLE is set.

AXI4-Lite
---------

The slave has the five channels of AXI4-Lite without PROT. Responses are OKAY
(0b00) or SLVERR (0b10), and the block gives no other.

Writes are taken one at a time. The write address and the write data may
arrive in either order, or together, and the response follows once both have
been taken. No new address or data is taken until that response has been
transferred. Reads are also taken one at a time, and no new read address is
taken until the read data has been transferred. The next address or data is
taken from the ``clk_cfg`` edge after that transfer. For a register access,
``bvalid`` or ``rvalid`` rises at the first ``clk_cfg`` edge after the edge
that takes the address and data (for a read, the address). A read and a write
can be in progress together. They take effect in an order that is free, so a
read of a location that is being written returns the old or the new value.
Only one table access is passed to the core at a time. A table read returns
the new value of a table write that completes with OKAY and whose address and
data were both taken no later than the read's address. An earlier read
returns the old or the new value.

A valid output holds its payload until the transfer, so a response, once
presented, does not change. Every register access completes with OKAY. Only a
table access can complete with SLVERR, and a refused read returns zero data.

Table access
------------

A table access (a read or write at 0x400 to 0xFFF) is allowed only while
STATUS bit 0 is 1, that is, with acceptance off, nothing accepted or in
process and the core out of ``rst_core_n`` (see `Registers`_). The core
checks each access once, when the access reaches it, against bit 0 as it was
in the cycle before, and an access that passes completes with its full
effect. Any other table access completes with
SLVERR and no effect, and a read returns zero data.

To load the tables, you write ``CTRL.enable`` to 0, read STATUS until bit 0
is 1, make the accesses, and write ``CTRL.enable`` to 1. Between the write of
``CTRL.enable`` to 0 and the moment the core sees it, a descriptor can still
be accepted. The number of cycles is not specified, which is why you wait for
STATUS bit 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - Table access while a descriptor is accepted, a frame is in process or
       ``CTRL.enable`` is 1
     - SLVERR, no effect, read data zero.
   * - Table access and a write of ``CTRL.enable`` in progress together
     - The order is free. The access is checked against the old or the new
       value.
   * - Twiddle read and a write of ``CTRL.twiddle_copy`` in progress together
     - The order is free. The read returns either copy.
   * - Register read and write of one register in progress together
     - The order is free. The read returns the old or the new value.
   * - Write of PREFIX or WINDOW_TIMEOUT and the acceptance of a descriptor
     - The order is free. The descriptor latches the old or the new value.
   * - Write to WINDOW_DISCARDS and a discarded window
     - The register reads 0 or 1 afterwards, and 1 when the discard is
       counted in the cycle of the write.
   * - Write of 1 to an IRQ_STATUS bit and an event on that bit
     - The bit stays set.
   * - ``rst_core_n`` asserted in any cycle of a table access, from the
       transfer of its address (for a write, the later of address and data)
       until its response is presented
     - SLVERR with zero data, as soon as the ``clk_cfg`` side sees the core
       reset. A write already issued to the SRAM before the core reset's edge
       still completes whole, and none is issued after it, so a write
       answered with SLVERR may have landed whole or not at all, never in
       part. An access whose response is presented before that side sees the
       reset keeps OKAY and has had its full effect.
   * - Table access while the core is in reset, or after its release until
       STATUS bit 0 reads 1 again
     - SLVERR, no effect.
   * - Table access and ``rst_cfg_n``
     - The access is abandoned with no response. A write that has already
       reached the core happens completely or not at all.
   * - Table access while ``rst_adc_n`` is asserted and no descriptor is
       accepted
     - Allowed, as for any other table access while STATUS bit 0 is 1.
   * - Result presented on the port and ``rst_adc_n`` asserted
     - The presented result stays unchanged until it is taken. Every later
       result of a descriptor accepted before the assertion carries the
       aborted flag.
   * - Result that has completed but is not yet presented when ``rst_adc_n``
       is asserted
     - It leaves with the aborted flag.
   * - Result presented on the port and ``rst_core_n`` asserted
     - ``res_valid`` falls and the result is lost.
   * - Descriptor offered and a window starting
     - As in `Descriptors and windows`_.

Resets
------

Each reset is active low, may be asserted at any time, and must stay asserted
for at least 200 ns. In ``clk_core`` and ``clk_cfg`` a reset passes a two-stage
synchronizer on assertion and on release, so it asserts and releases two
rising edges after the pin changes, and its effects at those ports begin
within four rising edges of the port's clock (two stages, the output
register's own edge, and one edge for an assertion that misses the first). In
``clk_adc`` a reset asserts at once, even with ``clk_adc`` stopped, and
releases at the second rising edge of ``clk_adc``. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * -
     - ``rst_core_n`` alone
     - ``rst_adc_n`` alone
     - ``rst_cfg_n`` alone
   * - ``desc_ready``
     - Low until after the release.
     - Low, after at most one cycle (see `Descriptors`_), until the flush
       ends, that is, until the core sees the release and every slot is
       free.
     - Low, because ``CTRL.enable`` returns to 0.
   * - ``res_valid``, ``res_data``
     - Low, and the result on the port is lost.
     - The presented result stays until taken. Then every other accepted
       descriptor returns, in order, with the aborted flag.
     - Unaffected.
   * - Accepted descriptors
     - Lost, with no result.
     - Each completes with the aborted flag.
     - Each completes normally.
   * - Descriptor offered through the reset
     - Completes with the no-window flag once accepted, if its offer is
       settled before the core sees the release.
     - As for ``rst_core_n``.
     - Waits for ``CTRL.enable`` and is served normally.
   * - Timebase
     - Unaffected.
     - Restarts at zero.
     - Unaffected.
   * - AXI ready and valid outputs
     - Unaffected. Table accesses complete with SLVERR, as in `Requests that
       meet`_.
     - Unaffected. Table accesses are refused while an accepted descriptor
       remains.
     - Low. An access in progress is abandoned with no response.
   * - Registers, ``irq``
     - Kept. STATUS reads 0.
     - Kept. The aborted results set IRQ_STATUS bits 0 and 2 as they leave.
     - Reset values. ``irq`` is low.
   * - Tables
     - Kept.
     - Kept.
     - Kept.

When all three resets are asserted together, every output that the resets
control is low: ``desc_ready``, ``res_valid``, every AXI ready and valid, and
``irq``. Their effects add, and ``rst_core_n`` takes precedence over
``rst_adc_n`` in the core, so no aborted results come. The order in which the
three are released is free. After the last release ``CTRL.enable`` is 0, the
timebase has restarted, STATUS reads 0x0000_0001 and the tables keep their
contents.

A transfer offered in the first cycle after a reset ends is served as soon as
the port's ready rises. After ``rst_cfg_n``, the AXI readies return once the
release has passed the synchronizer. After ``rst_core_n``, ``desc_ready`` rises
once the core is out of reset if ``CTRL.enable`` is 1, and table accesses
complete with SLVERR until STATUS bit 0 reads 1. After ``rst_adc_n``, the first
window taken is the first one that starts after a word with ``adc_window`` low.

Scan mode
---------

While ``scan_mode`` is high, ``scan_clk`` clocks every flop, ``scan_en``
selects shift, and the SRAMs are deselected. In shift the framer and AXI
outputs carry shifted state and must be ignored. In the capture cycles, with
``scan_en`` low, the resets are held released, so AXI register accesses work
on ``scan_clk``, but table contents are not changed, and a table access may
get no response. ``scan_en`` changes only
while ``scan_clk`` is stopped, at least one ``scan_clk`` period before its next
rising edge. ``scan_mode`` changes
only with every clock stopped. All three resets are asserted before it falls and held for at
least 200 ns after it with the functional clocks running, so that the block
leaves scan in its reset state.
