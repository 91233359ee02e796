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

The picture is the routed GDS of run 011 (see runs/), on the 1.46:1 outline, metal layers only:
the two SRAM rows along the south and north edges (ring slots and the bin
store south, ring slots and the code table north), the twiddle pair in the
middle band, and the logic between and east of them, with the met4 and met5
grid over the whole core.

## Status

**Not signed off.** The last whole sign-off is run 019's, of the frozen
netlist on the 1.46:1 outline: `SIGNOFF FAIL pignut_tde: 25 passed; failed:
slack, clocks, electrical`, with setup (+0.303 ns) and hold (+0.095 ns) met
at every corner and mode. What failed there was slew (117 pins over 0.75 ns
at ss, 37 at tt, 24 at ff), clock-pin slew at tt (612 ps on 11 pins) and two
pending rows that no longer failed. The figures below are run 019's, from a
clone of `a30cb17` on run 017's routed block at 14 threads (runs 017 and 019).

**Run 020, the closure run.** Since run 019 the outline is the
specification's 1.5:1, every clock, reset and scan pin is on the south edge
with the sample pins at the south end of the west edge, the clock trees have
a new structure, a third change pass splits nets whose routes are too long
for their slew, and the SRAM inputs take no hold credit at ss and ff. Run 020
is `make signoff SIGNOFF_ARGS=--record` from a clean clone at the pinned 12
threads: placement and the trees from `0cb5798`, global routing on from
`4a78e62` (the clock nets' routing layers, runs/020). At the clock tree stage
it read, on placement parasitics:

| clock | insertion (target) | skew (target 0.6 ns) | run 019, routed |
|---|---|---|---|
| clk_core | 3.677 ns (3.5) | 0.401 ns | 5.165 / 1.342 ns |
| clk_cfg | 3.615 ns (3.5) | 0.241 ns; 0.401 ns with clk_core | 4.602 / 0.303 ns |
| clk_adc | 3.012 ns (3.0) | 0.541 ns | 6.847 / 3.338 ns |

Global routing converged after 11 congestion iterations, and its repair left
-0.07 ns of setup (TNS -0.53 ns) and -0.05 ns of hold at ss on the flow's
estimate. Detailed routing ended with 0 violations. On the routed block's
slow extraction the trees read 4.760 / 1.345 ns (clk_core, whose latest sink
lies below the transform's gate across the twiddle pair), 3.715 / 0.226 ns
(clk_cfg) and 3.076 / 0.634 ns (clk_adc). After the first change pass the
flow's extractions read +0.11 ns of setup and -0.05 ns of hold. The second
and third passes and sign-off did not finish in the session that ran them,
so run 020's block has not been through sign-off.

**RTL freeze.** The frozen RTL is that of `f530483` (runs 007, 012). On it,
synthesis gives 61,497 cells (sign-off's `synth_cells`) with 395,888 um2 of
cell area. The outline is fixed from it at 45%: a core of 2,879.14 x
1,917.60 um (1.501:1, 705 rows) at (10.12, 19.04) in a die of 2,899.38 x
1,947.52 um, 5.647 mm2 against the goal of 5.660 mm2 (run 020). A later RTL
change needs a reason from a report, a review or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| throughput, `bench_frame_cycles` | 18,000 at most | 17,329 | 011, bench |
| testbench runs, RTL and the synthesized netlist | all pass | pass (bench and gatesim checks) | 019 |
| coverage, lines / branches | 90% / 90% | 99.715% / 99.525% | 019 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 14 of 20 | 019 |
| equivalence and rtl check | proved | 5,452 of 5,452 registers proved; rtl 5,607 of 5,608 registers | 019 |
| setup, ss, both modes | no negative slack | +0.303 ns | 019 |
| hold, ss, tt and ff, both modes | no negative slack | +0.095 ns | 019 |
| slew at ss / tt / ff | 0.75 ns | 117 / 37 / 24 pins over (worst 1.819 ns) | 019 |
| clock-pin slew at tt | 150 ps | 612 ps, 11 of 5,468 pins over | 019 |
| capacitance, fanout | Liberty's | met | 019 |
| DRC, LVS, antennas, routing | clean | clean | 019 |
| static IR drop | 3% per rail | 0.338% (6.09 mV, VSS) | 019 |
| power on the workload, tt | reported | 106.77 mW (SRAMs 69.58, clock 13.51) | 019 |
| insertion, clk_core / clk_cfg / clk_adc | 3.5 / 3.5 / 3.0 ns at ss | 5.165 / 4.602 / 6.847 ns (run 020 at placement: 3.677 / 3.615 / 3.012) | 019, `scripts/clock_report.tcl` |
| skew, clk_core / clk_cfg / clk_adc / core with cfg | 0.6 ns | 1.342 / 0.303 / 3.338 / 1.342 ns (run 020 at placement: 0.401 / 0.241 / 0.541 / 0.401) | 019 |
| hold buffers | under 8% of cell area | 0.98% (542: crossing 181, scan 201, I/O 90, within one clock 70, macro 0) | 019, `scripts/hold_buffers.tcl` |
| core outline | 1.5:1 within 1% | 1.46:1 (run 020: 1.501:1) | 019, 020 |
| die area | 5,660,000 um2 at most | 5,645,915 (run 020: 5,646,601) | 019, 020 |
| scan shift through all eight chains | pass | 8 of 8 (681 or 682 flops each) | 011 |
| four-state reset simulation | no unknown control output | 0 unknown | CI |
| synthesized cells | about 38,000 (ceiling 76,000) | 61,497 | 017 |

Open items, each in signoff/pending with its figure:

* Slew at all three corners, from nets that the routes take round the
  twiddle pair at up to four times their pins' span, which the repair's
  estimate never sees (run 020 sorts run 019's pins by cause). The third
  change pass and a 1,000 um wire limit in repair are the fix; on run 019's
  block the third pass left 31 of 117 pins over on the flow's extraction,
  most of them on a gated clock branch across the pair, which it does not
  split.
* Clock insertion misses on all three clocks by 0.01 to 0.18 ns at
  placement in run 020, after seven structures were tried (runs 018, 020).
* The sign-off's sdc check reads the SRAMs' early check derate of 0 at ss and
  ff, which raises their -0.056 ns hold time to zero, as help. The item
  stands as a tool row in signoff/pending, and `scripts/sram_hold.tcl`, in
  `make own-targets`, stands in. For the same reason CI runs no early
  sign-off, since an early run applies no pending row.
* The transform's clock gate sits in the twiddle pair's gap and half its
  tree crosses the pair (design review R32); one gate per channel would
  change the frozen RTL.
* The model check (`make check-models`) failed at ss on stand-in models of
  run 019's block: three hold arcs, one of them a framer port, differ from
  the routed block by 50 to 63 ps against a 50 ps tolerance, from the input
  slew that the models are written without. It passed at tt and ff.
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
