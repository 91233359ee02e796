Runs
====

Each row is one run that decided something. WNS and TNS are setup at
ss_100C_1v60 in mode ``func`` on ``clk_core`` (run 004: all clocks of the
flow SDC), hold is at ss_100C_1v60 with placement parasitics, and overflow
and DRC need a routed database and are not measured yet.

====  =========================  ===============  ==========  =========  ====  ========  =====  ================================
Run   What                       Stage reached    WNS (ns)    TNS (ns)   Hold  Overflow  DRC    Area
====  =========================  ===============  ==========  =========  ====  ========  =====  ================================
001   first synthesis, LAGS      synthesis        --          --         --    --        --     59,857 cells at LAGS 16 (area script)
001   speed script at LAGS 16    placement        -6.909      -1,441.6   --    --        --     42,073 cells placed
002   area script, LAGS 32       placement        -0.569      -11.459    --    --        --     66,245 cells placed
002   area script, LAGS 16       placement        -0.087      -0.522     --    --        --     67,696 cells, 0.493 mm2, 47.69%
004   first clock trees, stock   clock tree       -0.08       -0.28      0.00  --        --     934 hold buffers added
====  =========================  ===============  ==========  =========  ====  ========  =====  ================================

Records:

* 001_first_synthesis.rst: cell counts by unit and the choice of ``LAGS``.
* 002_placement.rst: the floorplan, placed timing and what changed on the way.
* 003_own_checks.rst: each of the project's own checks seen to fail on a bad input.
* 004_first_clock_tree.rst: the stock clock trees, which miss insertion and skew by far.
