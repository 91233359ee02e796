Clock tree trials and the release run
=====================================

Run 021 is ``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=021`` from a
clean clone of ``610713b`` at the Makefile's pinned 12 threads. Its placement
was first built in the working checkout at ``ade6cf4``, and the clock tree
trials below ran on that placement, each with its own copy of the stage
scripts and results folder. The trials ran at 3 to 12 threads, so their
figures differ slightly from a 12-thread run of the same scripts.

Clock tree trials
-----------------

Run 020 left three clock misses behind: the transform's gated branches
crossing the twiddle pair (1.13 ns of slew at ss), the falling-edge capture
registers at 362 ps of clock slew at tt, and clk_core 1.1 ns later routed
than the tree stage had estimated. Each trial built the trees, repaired hold
at ff and routed globally. The figures are ``scripts/clock_report.tcl`` on
the global routes at ss, in ns, and the global route stage's slack after its
repair.

======  ===========================  =======================  =====  =====  ========  ============  ======
Trial   Tree stage                   clk_core min/mean/max    skew   adc    core and  WNS / TNS     hold
                                                                     skew   cfg skew
======  ===========================  =======================  =====  =====  ========  ============  ======
base    run 020's stage (3 threads)  3.594 / 3.831 / 4.526    0.933  0.517  0.940     -0.07 / -0.53 -0.05
clone   transform gate cloned        4.088 / 4.387 / 4.753    0.665  0.522  1.171     -0.55 / -4.31 -0.02
clone2  clone, falling-edge fix      4.171 / 4.520 / 4.958    0.787  0.570  1.376     -0.72 / -5.69 -0.12
clone3  clone2, met3/met4 estimate   4.043 / 4.383 / 4.873    0.829  0.905  1.047     -0.15 / -1.16 -0.01
fixA    falling-edge fix             3.606 / 3.845 / 4.595    0.989  0.564  1.009     -0.18 / -1.33 -0.11
fixB    fixA, met3/met4 estimate     3.647 / 3.880 / 4.169    0.522  0.734  0.533     -0.07 / -0.23 +0.22
======  ===========================  =======================  =====  =====  ========  ============  ======

The clone trials gave the transform's gate a copy for the registers north
of the twiddle pair and one for those east of it (232 and 142 of 847). That
took the gated tree off the pair, but clk_core's free tree came out 0.5 ns
later than in the base trial, and the scan_in budget, which counts from
scan_clk's mean arrival, left the shift paths into the falling-edge
registers at -0.55 ns. Cloning was dropped.

The falling-edge fix puts the branch's delay steps ahead of its
``clkinv_8``. In run 020 one ``clkbuf_2`` behind the inverter drove the 25
registers at 0.55 ns of slew at ss.

The estimate decided the rest. On met3 to met5 the global routes laid the
clock nets on 52,193 um of met3, 31,901 um of met4 and 896 um of met5, but the
tree stage estimated them at met4 and met5's mean RC. With met3 and met4's
mean, the tree stage put clk_core at 3.606 to 4.170 ns and the global routes
at 3.647 to 4.169 ns. The builder then buffered the branches that cross the
twiddle pair, and no gated branch of the transform missed the slew limit at
global route. fixB went into the release run.

Sign-off's sdc tool row was tried again with ``signoff`` 1.6d, in an early
run on the placement: ``fail derate/func: ... -early -cell_check: the derate
helps, by 100%``. The row stays.
