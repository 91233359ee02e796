clk_adc domain moved by clock
=============================

The global placement stage moved the cells named ``u_capture/*`` and
``u_clocks/adc_*release_stage*`` into the west strip, and the floorplan
check held the same names. The FIFO's write side is clocked by ``clk_adc``
but lies in ``u_fifo`` (416 storage flops, the write pointer and the read
pointer's ``clk_adc`` synchronizers), so it was neither moved nor checked.
The placer happens to put 348 of the 416 storage flops in the strip, but the
legalized placement of the old stage still had 55 ``clk_adc`` registers
east of the first macro column, up to x 266 um: 48 storage flops, 4 read
pointer synchronizer flops and 3 lockup latches. The old check passed it
(``clk_adc domain cells checked: 626, 0 outside the west strip``).

The stage now takes the registers from the timer, ``all_registers -clock
clk_adc``, which gives 624. With them go the logic cells whose fan-in and
fan-out reach only ``clk_adc`` registers (589, the capture's counters, the
FIFO's write decode and the placer's buffers between them). The FIFO's read
multiplexer, the coarse count's readers and the resets gated by
``scan_mode`` stay. The 626 cells that stood east of the strip (9,299 um2)
are spread in 27 bands over the strip's width, from y 727 to 875 um, at
half the rows' area. Before, only their distance from the strip's west edge
was scaled, which put the capture's cells into a few rows at x 110 to
146 um. The floorplan check now traces ``clk_adc`` from its pin through the
clock mux's A0 input and the clock cells, and holds every register on it
west of the first macro column.

The run was ``make`` from synthesis to ``3_2_detail_place`` at
``NUM_CORES=6``, not the recorded 12, with the old stage. The global
placement stage was then run again with the new script, together with the
stages after it. Its session also saved the placer's result ahead of the
move, so that the moved cells could be counted. The new check on the old
placement::

    FAIL clk_adc register scan_lockup_4_1 ends at x 265.88 um, east of the west strip (186.30 um)
    FAIL clk_adc register scan_lockup_5_1 ends at x 264.96 um, east of the west strip (186.30 um)
    FAIL clk_adc register u_fifo/storage\[11\]\[20\]$_DFFE_PP_ ends at x 260.36 um, east of the west strip (186.30 um)
    FAIL clk_adc register u_fifo/storage\[9\]\[22\]$_DFFE_PP_ ends at x 259.44 um, east of the west strip (186.30 um)
    FAIL clk_adc register u_fifo/storage\[9\]\[21\]$_DFFE_PP_ ends at x 259.44 um, east of the west strip (186.30 um)
    FAIL 50 more clk_adc registers lie east of the west strip
    clk_adc registers checked: 632, 55 outside the west strip
    check_floorplan: 6 failures

and on the new one::

    clk_adc registers checked: 632, 0 outside the west strip
    check_floorplan: passed

Figures on ``3_2_detail_place``. Bins are 20 um by 8 rows (21.76 um) over
the strip, x 10.12 to 146.30 um. Timing is mode ``func`` at ss_100C_1v60
with placement parasitics, ahead of the repair stage.

==============================================================  ==============  ==============
Figure                                                          by name         by clock
==============================================================  ==============  ==============
cells moved                                                     526 of 626      626 of 1,213
``clk_adc`` registers east of the first macro column            55              0
densest bin in the strip                                        1.174           0.845
bins over 0.9                                                   6               0
strip utilization                                               11.3%           12.8%
legalization of the capture and release cells, max / mean (um)  35.5 / 18.37    13.5 / 2.22
legalization of the moved cells, max / mean (um)                --              33.7 / 3.61
largest legalization move in the block (a ``u_ring`` cell)      460.3 um        460.3 um
legalized HPWL                                                  2,377,451 um    2,434,551 um
setup WNS / TNS                                                 -0.197 / -4.53  -0.197 / -4.53
``clk_core`` WNS                                                +0.066          +0.066
FIFO storage to ``clk_core`` (bound 12.121 ns)                  +4.955          +4.267
coarse count to ``clk_core`` (bound 12.121 ns)                  +4.797          +4.066
write pointer into its synchronizer                             +10.643         +10.081
read pointer into its synchronizer                              +10.900         +10.089
==============================================================  ==============  ==============

The 25 failing endpoints are the falling-edge capture registers' sample
port paths, the same in both runs. The tree stage's delay steps on their
branch meet them. The crossings lose up to 0.73 ns against their bound and
keep over 4 ns. Timing repair, the trees and routing were not run, and the
figures at 12 threads were not taken.
