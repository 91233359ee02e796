First synthesis and the choice of LAGS
======================================

The first synthesis of the whole RTL ran ORFS's Yosys flow on ``flow/config.mk``
(hierarchical, ``SYNTH_ARGS = -noabc``, empty ``ADDER_MAP_FILE``), once with
ABC's area script (``ABC_AREA = 1``, which maps for delay) and once with its
speed script (``ABC_AREA = 0``), at several values of ``LAGS``
(``VERILOG_TOP_PARAMS``). Counts are from ``synth_stat.txt`` through
``flow/scripts/synth_units.tcl``. Areas include the eight SRAM macros
(2.089 mm2).

Cells by unit
-------------

===========  =============  =============  =============  =============
Instance     speed, 16      speed, 24      speed, 32      area, 32
===========  =============  =============  =============  =============
u_corr       6,789          10,987         12,527         23,543
u_dft        9,809          10,270         10,138         17,911
u_fit        13,909         13,844         13,977         21,225
u_seq        3,206          3,217          3,319          5,071
u_fifo       714            714            714            1,314
u_regs       729            702            700            909
u_capture    352            358            375            563
u_ring       343            343            343            516
u_clocks     15             15             15             21
total        36,985         41,569         43,227         72,251
area (mm2)   2.44           2.47           2.49           2.56
===========  =============  =============  =============  =============

With the area script the totals were 59,857 at ``LAGS`` = 16, 66,106 at 24,
72,251 at 32 and 83,610 at 48. That script maps the adders and multipliers
into many small fast cells: it nearly doubles the cell count for more cell
area. The correlator and transform already contain explicit
Kogge-Stone accumulator adders and carry-save product trees, so the speed
script does not fall back to ripple adders there, and it is used from now on.

Choice
------

Each lag costs about 390 cells with the speed script. ``LAGS`` = 16 gives
36,985 cells, 1,015 under 38,000, and ``LAGS`` = 24 gives 41,569, 3,569
over, so ``LAGS`` is set to 16. The specification's cycle budget at 16 lags
is 17,424 ``clk_core`` cycles a frame, under the 18,000 limit, and the bench
measures it (``FIGURE frame_cycles``).

The phase fit is the unit furthest over its planned budget (13,909 cells
against 5,500). Its CORDIC is folded four iterations a stage, and its
divider and multiplier are shared, so the excess is in the 34-bit CORDIC
stages and the wide sums. The count is recorded as it is and not reduced
further at this stage.

Not checked here: timing (see the placement record), and the count after
scan replacement, repair and taps.
