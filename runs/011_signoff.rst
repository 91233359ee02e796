Whole sign-off run of the routed block
======================================

``signoff run signoff/pignut_tde.toml -j 14 --record`` on the GDS of the
change stage's second pass (runs 007 and 009), with the flow and constraints
of commit ``951b4ae``, both modes, ss, tt and ff,
then ``make own-targets`` on the same database with the run's slow-corner
parasitics. This is the run that the README's figures and runs/signoff.csv
come from.

Verdict and misses
------------------

The run ended ``SIGNOFF FAIL ... 26 passed; failed: rtl, slack, electrical``:
signoff/pending was written while it ran. ``--only slack,electrical`` on the
same database afterwards reads both as OPEN against their rows. Its figures: setup -0.401 ns
(shift +0.337 ns), hold +0.088 ns, ir 0.34% (6.1 mV), power 106.69 mW,
72,573 placed cells with 545,548 um2 of cell area, 48.59% utilization,
3.00 m of signal wire, 0 router and drc markers.

Hold passes at every corner in both modes, and so do antenna, routing,
drc, lvs, grid, ir, power, clocks, constrained, exceptions, crossings,
structure, equiv, gatesim, bench, coverage and mutants. What fails::

    fail setup/func/ss_100C_1v60: -0.40078 ns (at least 0), u_dft/product_first$_DFF_P_/Q to u_dft/accumulator[3][38]$_DFFE_PP_/D; 2 of 14360 endpoints miss, by 0.4264 ns in all
    fail slew/func/ss_100C_1v60: 258 pins over; worst ANTENNA_2180/DIODE 3.514 ns (at most 0.75), ANTENNA_2179/DIODE 3.514 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 4 pins over; worst wire18826/X 192.3 fF (at most 81.49), u_dft/wire18827/X 88.41 fF (at most 81.49)

with 16 and 5 slew misses at tt and ff, the same in shift, and the rtl
check's 312 accumulator registers (run 008). The setup path is the
transform's first-product flag: 0.74 ns clock-to-output, then 20 loads over
both bin datapaths through five ``buf_12`` and ``buf_16`` wire buffers, for
10.8 ns of data against 10.9 ns available at maximum RC. The slew misses sit
on the diodes of nets whose drivers the change stage sized with nominal RC.

Own targets
-----------

The worst setup and hold paths of each mode and corner are in
``011_worst_paths.txt``, written by ``scripts/path_excerpts.py``.

=============================  ==========  =========  ======
Key                            Figure      Target     Result
=============================  ==========  =========  ======
clock_insertion_clk_core       4.799 ns    3.5 ns     miss
clock_insertion_clk_cfg        4.669 ns    3.5 ns     miss
clock_insertion_clk_adc        5.922 ns    3.0 ns     miss
clock_skew_clk_core            0.835 ns    0.6 ns     miss
clock_skew_clk_cfg             0.329 ns    0.6 ns     pass
clock_skew_clk_adc             2.668 ns    0.6 ns     miss
clock_skew_core_cfg            0.835 ns    0.6 ns     miss
hold_buffer_area_pct           1.49%       8%         pass
utilization_floorplan_pct      45.00%      45%        pass
utilization_placed_pct         48.59%      --         pass
scan_shift_chains              8 of 8      8          pass
=============================  ==========  =========  ======

Mean register arrival at ss: clk_core 4.40 ns, clk_cfg 4.45 ns, clk_adc
3.68 ns. The 811 hold buffers: crossing 216, scan 294, I/O 78, macro 0,
within one clock 223.

The hold margin
---------------

The flow repairs hold with 0.1 ns beyond the SDC's 50 ps. In run 008 the
flow's placement-parasitic hold repair left misses of up to 0.114 ns at tt
after routing; with the change stage's extracted repair at all three corners
at that same margin, sign-off finds no hold miss, so 0.1 ns stays.
