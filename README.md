# PIGNUT-TDE

PIGNUT-TDE is the burst ranging delay estimator of a fiber time-transfer
modem. For each ranging burst it captures a 1,024-sample window from the ADC,
finds the correlation peak against the burst's stored PN code, transforms the
aligned window into 32 DFT bins and fits the phase slope of the
cross-spectrum. It returns a 48.16 fixed-point timestamp with a quality word.
The block is one flat sky130hd level, `pignut_tde`, with three clocks
(`clk_core` 82.5 MHz, `clk_cfg` 41.25 MHz, `clk_adc` 62.5 MHz), eight SRAM
macros and a scan clock. It is built from SystemVerilog through
OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

![Routed block](doc/images/pignut_tde_routed.png)

The picture is the routed GDS of run 020 (see runs/), metal layers only:
the two SRAM rows along the south and north edges (ring slots and the bin
store south, ring slots and the code table north), the twiddle pair in the
middle band, and the logic between and east of them, with the met4 and met5
grid over the whole core.

## Status

**Not signed off.** Run 020, the frozen netlist on the fixed 1.5:1 outline,
went through the whole `signoff run` in both modes at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95: `SIGNOFF FAIL pignut_tde (not signed off): 25
passed; failed: placement; open: clocks, electrical, sdc`. Setup (+0.073 ns)
and hold (+0.083 ns) are met at every corner and mode. Placement fails on 21
cells up to 20.47 um from a tap, new in this run and not yet analyzed. Slew
(141 pins at ss, 9 at tt, none at ff), clock-pin slew at tt (362 ps) and the
sdc check's reading of the SRAM hold derate stand in signoff/pending, the
last as a tool row. `make own-targets` passes, with the clock insertion and
skew misses in signoff/pending.

Run 020 is `make signoff SIGNOFF_ARGS=--record` from a clean clone at the
pinned 12 threads. Placement and the clock trees come from `0cb5798`; the
same build went on from global routing with `4a78e62`, which routes the
clock nets on met3 to met5 after the first global route did not converge on
met4 and met5 alone. No file that the earlier stages read changed between
the two. The figures below come from that run (runs/020_closure.rst,
runs/signoff.csv). `make -j 4 handoff HANDOFF_RUN=020` then built the hand-off views from it with every view check passing, and `make check-models` passed at tt and ff and failed at ss.

**RTL freeze.** The frozen RTL is that of `f530483` (runs 007, 012). On it,
synthesis gives 61,497 cells (sign-off's `synth_cells`) with 395,888 um2 of
cell area. The outline is fixed from it at 45%: a core of 2,879.14 x
1,917.60 um (1.501:1, 705 rows) at (10.12, 19.04) in a die of 2,899.38 x
1,947.52 um, 5.647 mm2 against the goal of 5.660 mm2 (run 020). A later RTL
change needs a reason from a report, a review or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| throughput, `bench_frame_cycles` | 18,000 at most | 17,329 | 020, bench |
| testbench runs, RTL and the synthesized netlist | all pass | pass (bench 18 of 18, gatesim 24 of 24) | 020 |
| coverage, lines / branches | 90% / 90% | pass | 020 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | pass | 020 |
| equivalence and rtl check | proved | pass (equiv 6 of 6, rtl 7 of 7) | 020 |
| setup, ss, both modes | no negative slack | +0.073 ns | 020 |
| hold, ss, tt and ff, both modes | no negative slack | +0.083 ns | 020 |
| slew at ss / tt / ff | 0.75 ns | 141 / 9 / 0 pins over (worst 1.132 ns, a gated clock branch) | 020 |
| clock-pin slew at tt | 150 ps | 362 ps, 27 of 5,468 pins over | 020 |
| taps | 15 um | 21 cells over, worst 20.47 um | 020 |
| DRC, LVS, antennas, routing | clean | clean | 020 |
| static IR drop | 3% per rail | 0.343% | 020 |
| power on the workload, tt | reported | 105.98 mW | 020 |
| insertion, clk_core / clk_cfg / clk_adc | 3.5 / 3.5 / 3.0 ns at ss | 4.968 / 4.175 / 3.990 ns (at placement 3.677 / 3.615 / 3.012) | 020, `scripts/clock_report.tcl` |
| skew, clk_core / clk_cfg / clk_adc / core with cfg | 0.6 ns | 1.338 / 0.468 / 1.183 / 1.338 ns (at placement 0.401 / 0.241 / 0.541 / 0.401) | 020 |
| hold buffers | under 8% of cell area | 1.37% (758 buffers, 7,567 um2; crossing 339, macro 11) | 020, `scripts/hold_buffers.tcl` |
| SRAM hold requirement at ss / ff | at least 0 | 0.0000 / 0.0000 ns | 020, `scripts/sram_hold.tcl` |
| utilization at the floorplan / placed | 45% | 45.00% / 48.75% | 020 |
| core outline | 1.5:1 within 1% | 2,879.14 x 1,917.60 um, 1.501:1 | 020 |
| die area | 5,660,000 um2 at most | 5,646,601 | 020 |
| scan shift through all eight chains | pass | 8 of 8 | 020, `scripts/scan_shift.sh` |
| four-state reset simulation | no unknown control output | 0 unknown | CI |
| CI, `make ci` in a clean clone | passes | 4 of 4 jobs in 1,087 s (commit `c025b6b`) | dry run |
| synthesized cells | about 38,000 (ceiling 76,000) | 61,497 | 020 |

Open items, each in signoff/pending with its figure:

* Slew at ss and tt. Signal nets routed round the twiddle pair were the
  cause in run 019 (117 pins at ss); the 1,000 um wire limit and the third
  change pass, which split 18 nets in run 020, took most of those away. What
  is left is mostly the transform's gated clock branches, which cross the
  pair and which the third pass does not split (141 pins at ss, 9 at tt,
  run 020).
* Clock insertion misses on all three clocks and skew on clk_core and
  clk_adc. At placement the trees came within 0.01 to 0.18 ns of the
  insertion targets with every skew met, after nine structures were tried
  (runs 018, 020). Routing cost clk_core about 1.1 ns behind the transform's
  gate, whose tree crosses the twiddle pair (design review R32), and the
  change stage's repairs added the rest.
* Placement's tap check fails on 21 cells, new in run 020 and not analyzed.
* The sign-off's sdc check reads the SRAMs' early check derate of 0 at ss and
  ff, which raises their -0.056 ns hold time to zero, as help. The item
  stands as a tool row in signoff/pending, and `scripts/sram_hold.tcl`, in
  `make own-targets`, stands in. For the same reason CI runs no early
  sign-off, since an early run applies no pending row.
* The transform's clock gate sits in the twiddle pair's gap and half its
  tree crosses the pair (design review R32); one gate per channel would
  change the frozen RTL.
* The model check (`make check-models`) fails at ss on run 020's hand-off
  models: 7 framer arcs (`desc_code[0:1]`, `desc_window_start[0:1,4]`) differ
  from the routed block by up to 77 ps beyond the derates, against a 50 ps
  tolerance, from the input slew that the models are written without. It
  passes at tt and ff. Release 1.0 was not made.
* The clock tree stage estimates clock wires at the mean RC of met4 and
  met5, and the routes use met3 to met5 (runs/020), so the stage's figures
  are optimistic against the routed block.
* The cell count is 62% over the planned 38,000, and the correlator sits
  north-east of the twiddle pair instead of west of it (runs 001 and 002).
* SRAM timing and power figures rest on the typical-only macro views scaled
  by the standard cells' corner ratios, so they are estimates.

## Building

You need the machine's tools: Yosys with `read_slang`, OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout,
the sky130A kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is
the project's sign-off and is not part of this repository.

| command | what it does |
|---|---|
| `make ci` | the test command: what continuous integration runs |
| `make signoff` | rebuilds everything to GDS, runs the whole sign-off, the own target scripts, the hand-off views and the model check |
| `make synth` | ORFS synthesis with the SRAM views copied at run time |
| `make place` | floorplan, macros, pins, scan flops, power grid, placement, scan stitching and repair |
| `make cts` | the clock trees, with setup and hold repair at ss and hold repair at ff |
| `make route` | global routing with repair and antenna repair, then detailed routing |
| `make eco` | the three passes of the change stage on the routed database |
| `make final` | fill, the final database, DEF and netlist, and the GDS |
| `make own-targets` | insertion, skew, hold buffers, utilization and the scan shift, against signoff/pending |
| `make -j4 handoff HANDOFF_RUN=NNN` | the hand-off views in build/handoff from the signed-off database, with their checks and manifest |
| `make image`, `make image-routed` | the placed and routed layout pictures |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make check-models` | times the Liberty models in `HANDOFF_DIR` with the port budgets and compares each port arc with the routed block at ss, tt and ff |
| `scripts/four_state.sh` | the four-state reset simulation in Icarus |
| `scripts/slew_causes.tcl` | the pins over their slew limit at one corner (`CORNER`, with that corner's `SPEF`), sorted by cause, and the register clock pins over 150 ps |

Build output goes to `build/`, which may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench and the four-state testbench |
| model/ | the bit-exact reference model and the test case generator |
| tests/cases/ | test cases written by the generator |
| sim/models/ | simulation models of the two SRAM macros |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |
