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

===========  ===========  ===========  ===========  ===========
Instance     speed, 16    speed, 32    area, 16     area, 32
===========  ===========  ===========  ===========  ===========
u_corr       6,789        12,527       11,689       23,543
u_dft        9,809        10,138       17,928       17,911
u_fit        13,909       13,977       20,840       21,225
u_seq        3,206        3,319        4,916        5,071
u_fifo       714          714          1,314        1,314
u_regs       729          700          906          909
u_capture    352          375          549          563
u_ring       343          343          516          516
u_clocks     15           15           21           21
total        36,985       43,227       59,857       72,251
area (mm2)   2.44         2.49         2.49         2.56
===========  ===========  ===========  ===========  ===========

The speed script gave 41,569 cells at ``LAGS`` = 24.

With the area script the totals were 59,857 at ``LAGS`` = 16, 66,106 at 24,
72,251 at 32 and 83,610 at 48. That script maps the adders and multipliers
into many small fast cells: it nearly doubles the cell count for about 0.1
mm2 more cell area.

The speed script was then taken through placement at ``LAGS`` = 16
(``make place FLOW_DIR=build/lead_speed ABC_AREA=0``). Its placed worst
setup slack on ``clk_core`` at ss_100C_1v60 was -6.909 ns (TNS -1,441 ns,
511 endpoints), all in the phase fit's CORDIC stages, its shared
multiplier and the slope sums, which the speed script leaves as slow
carry chains. The same RTL with the area script placed at -0.089 ns. The
flow therefore keeps ``ABC_AREA = 1``, and the cell counts that count are
the area script's.

Choice
------

Each lag costs about 760 cells with the area script (about 390 with the
speed script). Under either script ``LAGS`` = 16 gives the total nearest
38,000: 59,857 cells with the area script, against 66,106 at 24. ``LAGS``
is therefore set to 16. The specification's cycle budget at 16 lags is
17,424 ``clk_core`` cycles a frame, under the 18,000 limit, and the bench
measures 17,329 (``FIGURE frame_cycles``).

The total stays about 22,000 cells over the planned 38,000. The planned
count assumed about 13 um2 a cell. The area script's cells average 8 um2,
and the cell area itself (0.40 mm2 of the 2.49 mm2 total) is under the
0.5 mm2 that the floorplan assumes, so the floorplan and its utilization
are unaffected. The phase fit is the unit furthest over its budget (20,840
cells at the area script against 5,500): its CORDIC is folded four
iterations a stage and its divider and multiplier are shared, so the
excess is in the 34-bit CORDIC stages and the wide sums mapped for speed.
The count is recorded as it is; the limits' ceiling is 76,000 cells.

Not checked here: the count after scan replacement, repair and taps
(see the placement record).
