Placement of the full design
============================

``make place report-place image`` on the RTL at ``LAGS`` = 16 with ABC's
area script, eight threads. The figures are from the placed and repaired
database ``3_3_place.odb`` timed at ss_100C_1v60 in mode ``func`` with the
mode SDC (5% derates, 3% setup uncertainty, the SRAM corner factors), scan
flops and clock gates in, placement wire estimates and ideal clocks.

Floorplan and placement
-----------------------

=========================================  ==========================================
Item                                       Value
=========================================  ==========================================
core                                       2,840.50 x 1,942.08 um (1.46:1), at (10.12, 19.04)
die                                        2,860.74 x 1,972.00 um
utilization at the floorplan               45.00%
utilization placed (taps, scan, macros)    47.69%
placed cells                               67,696 (5,399 scan flops, 9,055 buffers)
taps                                       38,911
standard-cell area                         493,387 um2
=========================================  ==========================================

Timing
------

========  ========  =========  ==================
Clock     WNS (ns)  TNS (ns)   failing endpoints
========  ========  =========  ==================
clk_core  -0.087    -0.522     14
clk_cfg   +5.465    0          0
clk_adc   -0.200    -4.607     25
========  ========  =========  ==================

The worst ``clk_core`` path, from ``3_place_timing.rpt``::

    Startpoint: u_fit/multiply_operand[5]$_DFFE_PP_
    Endpoint: u_fit/partial_low[24]$_DFFE_PP_
                                        -0.087   slack (VIOLATED)

All 14 ``clk_core`` misses lie in the phase fit's shared multiplier
(``multiply_operand`` to ``partial_low`` and ``partial_high``, about 45
logic levels) and its magnitude output. They are within the target of
about -0.6 ns, and the tree and the repair after it are expected to take
them. Splitting the multiplier's first stage would remove them in the RTL.

The 25 ``clk_adc`` misses are the ``adc_*`` inputs: the sample port is
timed at the pin, 7.2 ns after the rising edge against the falling edge at
8.0 ns, and before the tree the capture registers see an ideal clock. The
planned 3.0 ns of insertion moves the capture edge later and should turn
this into about +2.8 ns. This is not checked until the tree exists.

What changed on the way
-----------------------

An earlier placement at ``LAGS`` = 32 gave -0.569 ns on ``clk_core``, on
the port-1 read registers of the ring SRAMs, which are never read. The SRAM
wrapper now ties off port 1 of the six single-port macros
(``DUAL_PORT = 0``). A placement with ABC's speed script gave -6.909 ns in
the phase fit (run record 001), so the area script stays.

Other flow fixes: one tie cell per constant pin before global placement,
since a single tie net spanning a macro's edges was buffered into cells
with no row; supplies of new cells connected before each database is
written (the design check had found 28,364 unconnected supply pins); 40 um
placement blockages as macro halos; and a second ``repair_design`` after
legalization, which clears the last slew and capacitance misses.

Not done or deviating
---------------------

* The core is 1.46:1, not 1.5:1: the north and south macro edges must sit on
  the 6.9 um routing rule and the core on the 2.72 um row grid, at 45%.
* The placer put the correlator north-east of the twiddle pair instead of
  west of it, as the floorplan plans. One attempt put the correlator's
  12,137 cells into an inclusive region spanning the middle band west of
  the twiddle pair, inside the halos. Global placement then diverged
  (``GPL-0305 RePlAce diverged during gradient descent``) at overflow 1.23,
  so the region is not in the flow. The next try should keep the region
  clear of the halo blockages and give the correlator a lower local density.
* The cell count, 67,696 placed, is well over the planned 38,000 (see run
  record 001).
* Clock trees, hold, routing, GDS and the whole sign-off run are not done.
