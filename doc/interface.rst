PIGNUT-TDE interface
====================

This document gives what is seen at the ports and registers of
``pignut_tde``. The datapath and the result format are in the specification.

Ports
-----

=====================  ===  =====  ========  ==============================================
Port                   Dir  Width  Clock     Function
=====================  ===  =====  ========  ==============================================
clk_core               in   1                82.5 MHz main clock
clk_cfg                in   1                41.25 MHz, divide-by-2 of the same PLL output
clk_adc                in   1                62.5 MHz, forwarded with adc_data
scan_clk               in   1                25 MHz scan shift clock
rst_core_n             in   1     async      core reset, active low
rst_cfg_n              in   1     async      register reset, active low
rst_adc_n              in   1     async      sample-port reset, active low
scan_mode              in   1     static     selects scan_clk for every domain
scan_en                in   1     scan_clk   scan shift enable
scan_in                in   8     scan_clk   scan chain inputs
scan_out               out  8     scan_clk   scan chain outputs
adc_data               in   24    clk_adc    two samples, earlier in bits 11:0
adc_window             in   1     clk_adc    window valid
desc_valid             in   1     clk_core   descriptor valid
desc_ready             out  1     clk_core   descriptor ready
desc_window_start      in   10    clk_core   first lag of the search window
desc_code              in   2     clk_core   code set
desc_burst_id          in   16    clk_core   burst ID, returned in the result
res_valid              out  1     clk_core   result valid
res_ready              in   1     clk_core   result ready
res_data               out  96    clk_core   {ID, TIME, QUAL}
s_axi_*                     AXI4-Lite, 12-bit address, 32-bit data, clk_cfg
irq                    out  1     clk_cfg    interrupt, active high
=====================  ===  =====  ========  ==============================================

Sample port
~~~~~~~~~~~

``adc_data`` and ``adc_window`` change on the rising edge of ``clk_adc`` and are
valid at the pins from 1.0 to 7.2 ns after it. The block captures them on the
falling edge.

Framer port
~~~~~~~~~~~

Both directions use valid/ready: a transfer happens at a rising edge of
``clk_core`` at which valid and ready are both high. ``desc_ready``,
``res_valid`` and ``res_data`` come straight from flip-flops, and every framer
input except ``res_ready`` goes straight into a flip-flop.

* ``desc_ready`` is never high in two consecutive cycles. Once the framer
  raises ``desc_valid`` it must hold it and the descriptor fields until the
  transfer.
* ``res_valid`` rises with ``res_data`` and both hold until the transfer.
  A result is transferred exactly once. With ``res_ready`` held high, a new
  result can be presented in the cycle after a transfer.

Registers
---------

Offsets are byte addresses. Registers are 32 bits wide, and unused bits read
as zero. Writes honour ``s_axi_wstrb`` for registers; table writes ignore it
and write the whole word.

=======  ===============  ====  ===========  =========================================================
Offset   Name             Mode  Reset        Fields
=======  ===============  ====  ===========  =========================================================
0x000    CTRL             RW    0x0000_0000  [0] enable, [8] twiddle read-back copy (0 or 1)
0x004    STATUS           RO    --           [0] tables open (access allowed), [1] engine busy,
                                             [2] descriptor armed, [3] result pending,
                                             [6:4] slots in use, [7] flush in progress
0x008    PREFIX           RW    0x0000_0100  [10:0] cyclic prefix length in samples
0x00C    WINDOW_TIMEOUT   RW    0x0000_FFFF  [23:0] clk_core cycles from acceptance to the 512th word
0x010    WINDOW_DISCARDS  RW    0            [15:0] windows with no armed descriptor, saturating;
                                             any write clears it
0x014    IRQ_STATUS       W1C   0            [0] result delivered, [1] window discarded,
                                             [2] flagged result delivered
0x018    IRQ_ENABLE       RW    0            [2:0] enables for IRQ_STATUS
0x01C    ID               RO    0x5444_00LL  [7:0] LAGS, [31:16] 0x5444
0x400    CODE_TABLE       RW    --           256 words, see the specification
0x800    TWIDDLE_TABLE    RW    --           512 words; writes go to both copies, reads
                                             return the copy that CTRL bit 8 selects
=======  ===============  ====  ===========  =========================================================

Other offsets below 0x400 read as zero and ignore writes, with OKAY.
``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set.

Table access
~~~~~~~~~~~~

A table access (read or write at 0x400 to 0xFFF) is allowed only while
STATUS bit 0 is 1: ``CTRL.enable`` is 0, the engine is idle, no descriptor is
accepted or in process, and the core is out of reset. Any other table access
completes with SLVERR and no effect; a read returns zero data.

AXI4-Lite
~~~~~~~~~

The slave handles one write and one read at a time. The write address and
write data may arrive in either order, or together. The response follows
once both have been taken. While ``rst_cfg_n`` is asserted every ready and
valid output is low.
