Runs
====

Each row is one run that decided something. WNS and TNS are setup at
ss_100C_1v60 in mode ``func``: on ``clk_core`` with placement parasitics for
runs 001 and 002, over all clocks of the flow SDC for runs 004 to 007 (the
flow's own estimate), and sign-off's figure with extracted maximum RC from
run 008 on, except run 030 (all clocks with placement parasitics). Hold is
the worst at any corner and mode where sign-off ran, else the flow's at ss.
Overflow is global routing's, DRC sign-off's drc check.

===  ========================  ==============  ========  ========  =========  ========  ===  ======================================
Run  What                      Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area
===  ========================  ==============  ========  ========  =========  ========  ===  ======================================
001  first synthesis, LAGS     synthesis       --        --        --         --        --   59,857 cells at LAGS 16 (area script)
001  speed script at LAGS 16   placement       -6.909    -1,441.6  --         --        --   42,073 cells placed
002  area script, LAGS 32      placement       -0.569    -11.459   --         --        --   66,245 cells placed
002  area script, LAGS 16      placement       -0.087    -0.522    --         --        --   67,696 cells, 0.493 mm2, 47.69%
004  first clock trees, stock  clock tree      -0.08     -0.28     0.00       --        --   934 hold buffers added
005  clock tree structure      clock tree      -0.08     -0.28     0.09       --        --   112 hold buffers at ss
006  stitched chains           clock tree      -0.09     -0.26     0.07       --        --   16 lockup latches, 5,399 chained flops
007  multiplier split, routed  detailed route  -0.118    -0.45     0.11       0         --   60,348 cells synthesized
008  first whole sign-off      sign-off        -1.840    --        -0.114     0         0    539,242 um2 of cells
010  after change pass 1       sign-off        -0.386    --        -0.028     0         --   559 cells changed
011  after change pass 2       sign-off        -0.401    --        met        0         0    see runs/signoff.csv
012  packed register arrays    floorplan       --        --        --         --        --   61,442 cells, rtl check's registers pass
013  per-corner RC in change   change trials   -5.831    --        -0.011     --        --   trial 1 on run 011's routed block
014  clean make signoff        sign-off        -0.401    --        met        0         0    run 011's figures, record 16 of 16
015  packed arrays, change     change stage    --        --        --         --        --   cut off by the machine's end
016  mutant tests              bench           --        --        --         --        --   no survivor caught, 28/30 and 14/20
017  clean build, frozen RTL   detailed route  -0.07     -0.11     0.20       0         --   61,497 cells, flow's figures at GRT
018  clock tree settings       clock tree      --        --        --         --        --   best clk_core insertion 4.755 ns
019  change stage, frozen RTL  sign-off        +0.303    --        +0.095     0         0    25 passed; slew, clock slew fail
020  clock trees at placement  clock tree      -0.11     --        +0.10      --        --   trials T0 to T8, clk_core 3.68 ns
020  1.5:1, south-edge pins    global route    -0.07     -0.53     -0.05      0         --   11 congestion iterations
020  closure run               sign-off        +0.073    --        +0.083     0         0    25 passed; taps fail; 3 open
021  tree trials at GRT        global route    -0.07     -0.23     +0.22      0         --   met3/met4 estimate, no cloned gate
021  release run               sign-off        +0.259    --        +0.074     0         0    26 passed; open: electrical, sdc
022  slow nets in pieces       sign-off        +0.224    --        +0.076     0         0    slew 2 pins; antenna fails; reverted
023  restart gaps, survivors   bench           --        --        --         --        --   mutant 95 caught, 28/30 and 15/20
024  SRAM hold uncertainty     sdc and timing  +0.259    --        +0.074     --        --   run 021's database; sdc 23 of 23
025  twiddle channel, trees    global route    -0.17     -0.50     +0.12      0         --   trial B6, clk_core 3.656 ns at GRT
026  release 1.1 run           detailed route  -0.08     -0.24     +0.13      0         --   stopped once (RSZ-3003); see README
028  FIFO crossing resets      bench           --        --        --         --        --   50 resets, 28/30 and 15/20
027  release 1.1, cut off      change stage    -0.08     -0.24     +0.13      0         --   flow's GRT figures; machine lost
029  release 1.1 run           sign-off        +0.345    --        +0.100     0         0    28 passed; electrical fails
030  clk_adc move by clock     placement       -0.197    -4.53     --         --        --   626 cells moved, densest strip bin 0.845
031  pairing change, full run  sign-off        +0.051    --        +0.097     0         0    27 passed; clocks, electrical fail
032  pairing change, clean     sign-off        +0.005    --        +0.099     0         0    28 passed; electrical fails (trunk)
033  tree trials on 032        route trials    --        --        --         0         --   t2 routed: clk_core 3.628 / 0.684 ns
033  tree with routing margin  sign-off        +0.072    --        +0.102     0         0    28 passed; electrical fails (SRAM cap)
===  ========================  ==============  ========  ========  =========  ========  ===  ======================================

Records:

* 001_first_synthesis.rst: cell counts by unit and the choice of ``LAGS``.
* 002_placement.rst: the floorplan, placed timing and what changed on the way.
* 003_own_checks.rst: each of the project's own checks seen to fail on a bad input.
* 004_first_clock_tree.rst: the stock clock trees, which miss insertion and skew by far.
* 005_clock_tree_structure.rst: muxes at their pins, SRAM clocks on the register tree, clk_cfg balanced.
* 006_scan_chains.rst: the eight chains, the constraints they needed and the chain head's delayed branch.
* 007_first_route.rst: the multiplier that global route exposed, and the first routed block.
* 008_first_signoff.rst: the first whole sign-off run and the causes of its misses.
* 009_routed_change.rst: the change stage on the routed database, its failed tries and both passes.
* 010_signoff_after_change.rst: sign-off after the first pass, and the constraint fixes.
* 011_signoff.rst: the whole sign-off run of the first routed block, with the own targets.
* 012_register_names.rst: packed arrays, so that synthesis keeps register names; the new outline.
* 013_change_parasitics.rst: the change stage with each corner's extraction, and its trials.
* 014_clean_rebuild.rst: ``make signoff`` from a clean checkout gives run 011's block again.
* 015_change_new_netlist.rst: the first change stage on the packed-array netlist, cut off.
* 016_mutant_survivors.rst: three bench checks for the surviving mutants, and why each survives.
* 017_clean_route.rst: a clean build of the frozen RTL to the routed block, and the change stage's padding stop.
* 018_clock_tree_settings.rst: where the clock insertion delay goes, and the tree settings tried.
* 019_change_frozen.rst: the change stage and sign-off on the frozen netlist's routed block.
* 020_closure.rst: the 1.5:1 outline, south-edge pins, the new clock trees, the third change pass and the SRAM hold rule.
* 021_release.rst: clock tree trials, the taps, the falling-edge trim stage and the release run.
* 022_slew_pieces.rst: stronger drivers and 900 um pieces for the last slow nets, after release 1.0, reverted for an antenna miss.
* 023_bench_survivors.rst: the restart-gap sweep that catches mutant 95, and why the other seven survivors stay.
* 024_sram_hold_uncertainty.rst: the SRAM hold margin as clock pin uncertainty, which sign-off's sdc check accepts, and the early sign-off in CI.
* 025_clock_floorplan_trials.rst: the twiddle channel and three clock tree structures, judged at placement and global route.
* 026_release_run.rst: the release 1.1 run, its stop in the change stage, and where release 1.0's clock rise came from.
* 027_release_run_cut_off.rst: the release 1.1 run from ``75d53c2``, cut off with its machine in the third change pass; ``clk_core``'s latest sink stage by stage, the west strip's packing and two tree trials.
* 028_fifo_reset_cycles.rst: each reset in each clk_core cycle of the FIFO crossing of a window's first and 512th word.
* 029_release_run.rst: the release 1.1 run, uninterrupted from a clean clone, its sign-off, clk_core's tree-stage path and the west strip padding trial.
* 030_clk_adc_move_by_clock.rst: every clk_adc register moved into the west strip and checked there, found by clock, and the strip's cells spread in bands.
* 031_pairing_change_run.rst: the first full run of the pairing change and the clock move by clock, 2 h 19 min, its sign-off and the stranded registers of one clock leaf.
* 032_pairing_change_release.rst: the clean run of the pairing change with the tree stage's leaves for stranded registers, its sign-off and clk_core's trunk and spine routes.
* 033_tree_margins.rst: clk_core's tree rebuilt on run 032's placement with a trunk inverter per spine, routing margins and resistance-aware routes, its trials and its sign-off.
