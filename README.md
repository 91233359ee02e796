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

The picture is the routed GDS of run 033 (see runs/), metal layers only:
the two SRAM rows along the south and north edges (ring slots and the bin
store south, ring slots and the code table north), the twiddle pair in the
middle band, and the logic between and east of them, with the met4 and met5
grid over the whole core.

## Status

**Not signed off.** The block at hand is run 033
(runs/033_tree_margins.rst): `make -j3 signoff SIGNOFF_ARGS=--record
HANDOFF_RUN=033` in a clone of `1b6d75c` at the pinned 12 threads (make's
`-j3` only runs the three extractions of a change pass side by side). Every
input of the stages up to placement is run 032's, so the clone started from
run 032's placement (clean clone of `d4550de`, RTL of the pairing change
`6f78a69`) and rebuilt the clock trees, routes, change passes and GDS with
the tree stage's routing margins; that took 6,224 s. The whole sign-off in
both modes at ss, tt and ff gave `SIGNOFF FAIL pignut_tde (not signed off):
28 passed; failed: electrical`: one SRAM output pin,
`u_fit/u_bin_store/u_macro/dout0[29]`, drives 27.65 fF at ss against the
macro's 27.56 fF, and the slew row that run 032 needed had nothing left
under it. After the run that row was removed and a row for the pin written
with its cause in signoff/pending; `signoff run --only electrical` on the
same build then reads the group as open. No pin is over its slew limit at
any corner. DRC, LVS, antennas, routing, sdc, clocks (clock-pin slew at tt
123.85 ps) and every other group pass. Setup slack is +0.072 ns at ss, hold
+0.102 ns, static IR drop 0.319%, and power on the workload at tt 102.24 mW.
No release is declared from it.

The clock report at ss, on the routed block with the flow's extraction and
at sign-off from the own targets, against the runs before the mend:

| target | limit | run 033, routed | run 033, sign-off | run 032, sign-off | run 029, sign-off |
|---|---|---|---|---|---|
| insertion, clk_core / clk_cfg / clk_adc | 3.5 / 3.5 / 3.0 ns | 3.610 / 3.313 / 2.659 ns | 3.637 / 3.320 / 2.658 ns | 4.208 / 3.164 / 2.411 ns | 4.021 / 3.078 / 2.306 ns |
| skew, clk_core / clk_cfg / clk_adc | 0.6 ns | 0.581 / 0.072 / 0.358 ns | 0.644 / 0.079 / 0.369 ns | 1.045 / 0.091 / 0.099 ns | 1.094 / 0.061 / 0.329 ns |
| skew, clk_core with clk_cfg | 0.6 ns | 0.581 ns | 0.644 ns | 1.135 ns | 1.094 ns |

Run 032's trunk inverter drove 2,587 um of route to both spines, the global
router laid parts of the trunk and spines on met1 and met2, and u_dft's unit
inverter drove 0.625 pF unbounded. The tree stage now gives each spine its
own trunk inverter, counts a 1.35 detour on every inverter level, pads
early gated units, sizes unit and branch inverters one by one under a slew
budget, and every global route is resistance-aware; clk_core's trunk nets
route on met3 and met4 alone, and the far end of the longest sees 0.364 ns
of slew at sign-off, where run 032's saw 0.815 ns. clk_core still
misses 3.5 ns by 0.137 ns and its skew 0.6 ns by 0.044 ns: its latest sink
sits behind the mux, a trunk inverter, a spine inverter, the clock gate, a
unit inverter, a branch inverter and a leaf of 0.42 to 0.65 ns each at ss,
against the specification's 3.45 ns budget. The rows in signoff/pending
give the figures, the cause and the structures tried. clk_adc's skew rose
to 0.369 ns, within its target, behind its falling-edge capture registers.

Run 033's other figures (sign-off's report and the own targets):

| target | limit | run 033 |
|---|---|---|
| setup, ss, both modes | no negative slack | +0.072 ns (func), +1.028 ns (shift) |
| hold, ss, tt and ff, both modes | no negative slack | +0.102 ns (ff) |
| slew at ss / tt / ff | 0.75 ns | 0 / 0 / 0 pins over (worst 0.570 ns, an SRAM address pin) |
| capacitance at ss / tt / ff | the pins' limits | 1 / 0 / 0 pins over (27.65 fF against 27.56 fF, pending) |
| clock-pin slew at tt | 150 ps | 123.85 ps |
| port registers near the clock's mean | 0.5 ns (clk_cfg 0.727, scan_clk 1.2) | pass, clocks 16 of 16 |
| DRC, LVS, antennas, routing | clean | clean |
| static IR drop | 3% per rail | 0.319% |
| power on the workload, tt | reported | 102.24 mW |
| hold buffers | under 8% of cell area | 0.79% |
| SRAM hold requirement at ss / ff, both modes | at least 0.050 ns | 0.0500 ns at all four |
| utilization at the floorplan / placed | 45% | 45.00% / 48.49% |
| scan shift through all eight chains | pass | 8 of 8 |
| bench, gatesim, equivalence, rtl check, coverage, mutants | pass | pass (18 of 18, 24 of 24, 6 of 6, 7 of 7; mutants 27 of 30 and 15 of 20) |
| hand-off models against the block, ss / tt / ff | within 50 ps | pass / pass / pass |

Changed since release 1.0, each with its record:

* The twiddle macros stand 200 um apart, so the transform joins its two
  halves through a channel between them. Its longest net is 1,842 um of
  global route guides against 2,974 um, and 78 of its nets run over 1,000 um
  against 138 (run 025). The transform's gate sits in the channel, which
  closes design review R32.
* The sequencer judges pairing from the pin: an offer is settled 15 cycles
  after it is first sampled, a window that starts before then never counts
  against it, the next settled offer ends an armed descriptor whose window
  did not come with the no-window flag, and an offer held through
  rst_core_n or rst_adc_n completes with that flag (`6f78a69`, the bench's
  five cases in `3ffd79b`, runs 031 and 032).
* Every register that clk_adc clocks, with the logic that lies only between
  such registers, is moved into the west strip after global placement and
  spread there in bands, and clk_cfg's reset synchronizer goes to its
  registers. The floorplan check in CI traces clk_adc from its pin and holds
  every register on it west of the first macro column (run 030). Detailed
  routing no longer meets a hot spot in the strip (run 031).
* The flow builds the clock trees itself: a trunk inverter for each
  spine beside the mux, spines of `clkinv_16`, a unit head (clock gate or
  stand-in buffer), unit inverters, branch inverters and `clkbuf_16`
  leaves. The units are balanced by sizing each head, and each unit and
  branch inverter is then sized on its own. Every inverter level counts its
  wire at 1.35 times the estimate, a gated unit that stays early gets a
  clock buffer after its gate, and no size may take its loads' slew past
  0.55 ns at ss (run 033). The tree builder's binary H-tree and the flow's
  own `clkbuf_16` trees were the two other structures tried (run 025). A
  register whose nearest leaf is more than 300 um away gets a leaf of its
  own (run 031).
* Every global route is resistance-aware. With the clock layers alone the
  router laid 707 um of clk_core's trunk on met1 (run 032); clk_core's
  trunk nets now route on met3 and met4 (run 033).
* The change stage holds every clock net inside the block and repeats
  antenna repair until no net breaks the rule, failing with the nets' names
  after six rounds. In release 1.0 its clock repairs caused the whole rise
  of clk_core from 4.194 ns routed to 4.619 ns at sign-off (run 026's
  record). The third pass keeps run 022's stronger drivers and 900 um pieces
  for slow signal nets.
* The SRAM hold rule is 0.106 ns of hold uncertainty on the SRAM clock pins
  at ss and ff in both modes, which sign-off's sdc check accepts, so the
  tool row is gone; CI's flow job ends with the early sign-off (run 024).
* The bench sweeps the gap between an aborted frame and the next at 8,464 to
  8,466 cycles and catches mutant 95; the control bar is 15 of 20 (run 023).
* The reset_phase run asserts rst_adc_n, rst_core_n and both together in
  each clk_core cycle of the FIFO crossing of a window's first word, and
  each reset alone around its 512th word, with a probe or a frame after each
  (run 028).

CI: a dry run of `6fc7260` (`.ci/run` in a clean clone beside the project,
with an empty HOME, after run 033 ended) passed 4 of 4 jobs in 653 s: checks
in 631 s, layout (with the early sign-off) in 653 s, model and four-state
in 1 s each. The commit after it changes only the README.

The figures below are release 1.0's (run 021), kept for comparison.

**Release 1.0, not signed off.** Release 1.0 is commit `20ec8d4` built by
run 021: `make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=021` from a clean
clone at the pinned 12 threads (runs/021_release.rst says where the make
was stopped and went on). The whole `signoff run` in both modes at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 gave `SIGNOFF OPEN pignut_tde
(not signed off): 26 passed; open: electrical, sdc`. `--release` on the same
build gave `SIGNOFF FAIL pignut_tde (not signed off): 27 passed; failed:
electrical, sdc`.

**RTL freeze.** The RTL was frozen at `f530483` (runs 007, 012) and has
changed once since, at `6f78a69`, for the pairing faults that the bench's
five cases of `3ffd79b` show (a descriptor offered just after another
burst's window, or held through a reset). On it, synthesis gives 61,530
cells (the synthesis report) with 398,096 um2 of cell area. The outline
follows that netlist at 45%: a core of 2,877.76 x 1,920.32 um (1.499:1, 706
rows) at (10.12, 19.04) in a die of 2,898.00 x 1,950.24 um, 5.652 mm2
against the goal of 5.660 mm2 (run 031's floorplan; the frozen netlist of
`f530483` gave 705 rows and 5.647 mm2). A later RTL change needs a reason
from a report, a review or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| throughput, `bench_frame_cycles` | 18,000 at most | 17,329 | 021, bench |
| testbench runs, RTL and the synthesized netlist | all pass | pass (bench 18 of 18, gatesim 24 of 24) | 021 |
| coverage, lines / branches | 90% / 90% | pass | 021 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | pass | 021 |
| equivalence and rtl check | proved | pass (equiv 6 of 6, rtl 7 of 7) | 021 |
| setup, ss, both modes | no negative slack | +0.259 ns | 021 |
| hold, ss, tt and ff, both modes | no negative slack | +0.074 ns | 021 |
| slew at ss / tt / ff | 0.75 ns | 38 / 0 / 0 pins over (worst 1.053 ns, two split signal nets) | 021 |
| clock-pin slew at tt | 150 ps | 122.7 ps | 021 |
| port registers near the clock's mean | 0.5 ns (clk_cfg 0.727, scan_clk 1.2) | pass, clocks 16 of 16 | 021 |
| taps | 15 um | pass | 021 |
| DRC, LVS, antennas, routing | clean | clean | 021 |
| static IR drop | 3% per rail | 0.344% | 021 |
| power on the workload, tt | reported | 106.40 mW | 021 |
| insertion, clk_core / clk_cfg / clk_adc | 3.5 / 3.5 / 3.0 ns at ss | 4.619 / 4.363 / 3.846 ns | 021, `scripts/clock_report.tcl` |
| skew, clk_core / clk_cfg / clk_adc / core with cfg | 0.6 ns | 0.654 / 0.576 / 1.339 / 0.832 ns | 021 |
| hold buffers | under 8% of cell area | 1.18% (657 buffers, 6,544 um2) | 021, `scripts/hold_buffers.tcl` |
| SRAM hold requirement at ss / ff, both modes | at least 0.050 ns | 0.0500 / 0.0500 ns | 024, `scripts/sram_hold.tcl` |
| utilization at the floorplan / placed | 45% | 45.00% / 48.77% | 021 |
| core outline | 1.5:1 within 1% | 2,879.14 x 1,917.60 um, 1.501:1 | 021 |
| die area | 5,660,000 um2 at most | 5,646,601 | 021 |
| scan shift through all eight chains | pass | 8 of 8 | 021, `scripts/scan_shift.sh` |
| hand-off models against the block, ss / tt / ff | within 50 ps | pass / pass / pass | 021, `make check-models` |
| four-state reset simulation | no unknown control output | 0 unknown | CI |
| CI, `make ci` in a clean clone | passes | 4 of 4 jobs in 1,143 s | CI of `ade6cf4` |
| synthesized cells | about 38,000 (ceiling 76,000) | 61,497 | 021 |

Hold buffers by cause in run 021, from `hold_buffers.txt` in the hand-off
folder:

| cause | buffers | area (um2) | of cells | worst hold slack fixed |
|---|---|---|---|---|
| crossing | 268 | 2,655.0 | 0.48% | 0.137 ns |
| macro | 6 | 60.1 | 0.01% | 0.440 ns |
| scan | 151 | 1,511.4 | 0.27% | 0.321 ns |
| I/O | 74 | 735.7 | 0.13% | 0.106 ns |
| within one clock | 158 | 1,581.5 | 0.28% | 0.358 ns |
| total | 657 | 6,543.8 | 1.18% | |

Closed in run 021: the tap check (the change stage left the taps free to
move; they now stay LOCKED), clock-pin slew at tt (the falling-edge branch's
delay steps now sit ahead of its `clkinv_8`), the slew misses on clock
branches (the tree stage now estimates clock wires on met3 and met4, where
the router lays them), the clk_adc port registers' lead over the mean (a
trim stage on the routed block), and the model check at ss (the models are
written at their ports' driver transitions).

Open items:

* clk_core's insertion (3.637 ns) and skew (0.644 ns) and the combined
  skew with clk_cfg (0.644 ns) miss their targets in run 033, in
  signoff/pending with its figures, cause and attempts. Both ends of the
  skew lie in u_dft, whose two unit inverters' subtrees spread further at
  global route than the tree stage's estimate put them.
* One SRAM output pin is 0.09 fF over its capacitance limit at ss in run
  033's sign-off, in signoff/pending (`electrical`) with its cause: the
  change stage's capacitance repair did not buffer it. A buffer beside the
  pin, by a scripted change on the routed database, is not yet written.
* One of clk_core's two spine nets still routes 293 um on met1 and 259 um on
  met2 of its 1,726 um (run 033), since its loads are clock gates and
  stand-ins; the resistance-aware route keeps the trunk nets on met3 and
  met4 only.
* The change stage does not fail when its detailed routing leaves
  violations (run 029's second pass left 29, which its third pass cleared;
  every pass of runs 031 to 033 ended with none).
* The floorplan sizes the core from the synthesized cell area, so an RTL
  change moves the outline: the pairing change's 33 cells added one row
  (run 031), where the requirements fix the outline at RTL freeze.
* The integration notes still give run 021's figures; they are not yet
  redone from a later sign-off and its hand-off views.
* Design review R38 and R43 stay open: skew across clk_cfg and clk_core is
  measured at ss only, and the pointer crossings keep their one-period
  bound.
* Eight mutants survive with written reasons (runs 023, 028 and 031).
* The cell count is 62% over the planned 38,000 (runs 001 and 002).
* SRAM timing and power figures rest on the typical-only macro views scaled
  by the standard cells' corner ratios, so they are estimates.

## Hand-off views

`make -j4 handoff HANDOFF_RUN=NNN` builds them into build/handoff from the
final database and sign-off's extractions, after `make signoff` (or the flow
and `signoff run`) has run. The folder holds the GDS, the LEF abstract, the
Liberty models by mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the
netlist, SPEF at each corner, the constraints by mode, the hold-buffer
report and a manifest with the commit, the sign-off verdict and the run.
`make check-models` compares the models with the routed block. The
integration notes (doc/integration.rst) describe the views and what the
models leave out.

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
| `make eco` | the three passes of the change stage and the falling-edge trim on the routed database |
| `make final` | fill, the final database, DEF and netlist, and the GDS |
| `make own-targets` | insertion, skew, hold buffers, utilization and the scan shift, against signoff/pending |
| `make -j4 handoff HANDOFF_RUN=NNN` | the hand-off views in build/handoff from the final database, with their checks and manifest |
| `make image`, `make image-routed` | the placed and routed layout pictures |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make early` | the early sign-off on the legalized placement (`EARLY_ODB`), which must end SIGNOFF PARTIAL with nothing failed |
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
