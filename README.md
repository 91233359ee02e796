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

The picture is the routed GDS of run 011 (see runs/), metal layers only:
the two SRAM rows along the south and north edges (ring slots and the bin
store south, ring slots and the code table north), the twiddle pair in the
middle band, and the logic between and east of them, with the met4 and met5
grid over the whole core.

## Status

**Not signed off.** One routed GDS of the full design has been through the
whole `signoff run` in both modes at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 (run 011): 26 checks pass, and slack (setup), electrical and rtl fail
with every miss listed in signoff/pending. The project's own target scripts
miss the clock insertion and skew targets, also listed there. `make signoff`
from a clean checkout of `f803d12` gave the same block and every sign-off
figure of run 011 to the digit (run 014).

**RTL freeze.** The RTL was frozen at commit `6d4e44f` (the phase fit's
multiplier split, run 007). Two changes followed, each with its reason in
its run: packed register arrays, so that synthesis keeps the register
names that the rtl check compares (`8589c98`, run 012), and the transform's
output word read through a wire, which Icarus needs for the four-state
simulation that CI runs (`f530483`). The frozen RTL is that of `f530483`.
On it, synthesis gives 61,497 cells (sign-off's `synth_cells`) with
395,888 um2 of cell area, and 45% utilization at the floorplan gives a core
of 2,842.80 x 1,942.08 um at (10.12, 19.04) in a die of 2,863.04 x
1,972.00 um (run 017). A later RTL change needs a reason from a report, a
review or a failing test, recorded in its run.

**The frozen netlist's block.** A clean build of the frozen RTL reached a
routed block with 0 detailed routing violations and 0 antenna nets (run
017). Its change stage first stopped on a placement padding check
(DPL-0033, run 017), then twice with signal 11 in the timer's incremental
levelization, which overflowed the default stack, and twice more ran for
over 20 minutes in one repair (run 019). The cause was the 50% slew margin
of that commit; with 30% the first pass repaired the block in a few
minutes (run 019). No run of the frozen netlist has reached sign-off yet,
so the figures below are still run 011's, on the netlist before the two
RTL changes.

Figures come from commit `951b4ae` (its RTL, flow stages and constraints):
the sign-off figures from run 011 (`signoff run signoff/pignut_tde.toml -j
14 --record`, runs/signoff.csv), the own targets from `make own-targets` on
the same database. Run 014 repeated them from a clean checkout of
`f803d12`, which has the same files.

| target | limit | measured | run |
|---|---|---|---|
| throughput, `bench_frame_cycles` | 18,000 at most | 17,329 | 011, bench |
| testbench runs, RTL and both netlists | all pass | 12 of 12; gatesim 24 of 24 | 011 |
| coverage, lines / branches | 90% / 90% | 99.71% / 99.53% | 011 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 14 of 20 | 011 |
| equivalence, netlist to netlist / to RTL | proved | proved / 312 registers differ (naming, see pending) | 011 |
| setup, ss, func / shift | no negative slack | -0.401 ns (2 endpoints) / +0.337 ns | 011 |
| hold, ss, tt and ff, both modes | no negative slack | met, worst +0.088 ns | 011 |
| slew, capacitance | the SDC's and Liberty's | 258 slew and 4 capacitance misses at ss (antenna diodes) | 011 |
| DRC, LVS, antennas, routing | clean | clean, clean, clean, 0 markers | 011 |
| static IR drop | 3% per rail | 0.34% (6.1 mV), 6 mW per SRAM | 011 |
| power on the workload, tt | reported | 106.69 mW (SRAMs 69.59, clock 13.40, leakage 0.13) | 011 |
| insertion delay, clk_core / clk_cfg / clk_adc | 3.5 / 3.5 / 3.0 ns at ss | 4.80 / 4.67 / 5.92 ns | 011, `scripts/clock_report.tcl` |
| skew, clk_core / clk_cfg / clk_adc / core with cfg | 0.6 ns | 0.84 / 0.33 / 2.67 / 0.84 ns | 011, `scripts/clock_report.tcl` |
| hold buffers | under 8% of cell area | 1.49% (811 buffers: crossing 216, scan 294, I/O 78, within one clock 223) | 011, `scripts/hold_buffers.tcl` |
| utilization at the floorplan / placed | 45% | 45.00% / 48.59% | 011, `scripts/utilization.tcl` |
| scan shift through all eight chains | pass | 8 of 8 (681 or 682 flops each) | 011, `scripts/scan_shift.sh` |
| four-state reset simulation | no unknown control output | 0 unknown | `scripts/four_state.sh` |
| synthesized cells | about 38,000 (ceiling 76,000) | 60,348; 61,497 on the frozen RTL | 011; 017 |
| core outline | 1.5:1 | 1.46:1 | 007 |

Open items, each in signoff/pending with its figure unless it is a
deviation from the plan:

* The frozen netlist's change stage has not finished (runs 017 and 019),
  so that netlist's block has not been through sign-off.
* Setup misses by 0.40 ns on two transform accumulator bits at ss, behind
  the first-product flag's long wires; the flow's own extraction read it as
  met. The change stage now reads each corner's own extraction (run 013).
* Antenna diodes from global route load some nets past the slew and
  capacitance limits at ss under sign-off's maximum RC. With each corner's
  extraction the change stage left 36 pins over in a trial on run 011's
  block: the scan_clk pin, which now gets a buffer, and clock leaf inputs
  behind overloaded branch nets (run 013). A split of those nets made the
  repair stop (run 019) and was taken out.
* The rtl check compared 312 accumulator registers against the wrong RTL
  bits because synthesis named them by memory word. Packed arrays keep the
  names (run 012), and the check passes on the frozen netlist's placed
  database (run 017), with one of 17,036 compare points
  (`u_ring.window_coarse[0]`) resting on 20,000 random cycles instead of a
  proof.
* Clock insertion misses on all three clocks, and skew on clk_core and
  clk_adc (the latter by design of the delayed falling-edge branch, which
  the scan chain heads need). The tree builder's settings gain at most
  0.33 ns of the 1.3 ns miss (run 018); meeting it needs another tree
  structure.
* The change stage's second pass put a second buffer behind each of the 146
  output port buffers of run 011's block (run 009). The stage now buffers
  the ports in its first pass only (run 013).
* The cell count is 59% over the planned 38,000, the core 1.46:1 instead of
  1.5:1, and the correlator sits north-east of the twiddle pair instead of
  west of it (runs 001 and 002).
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
| `make signoff` | rebuilds everything to GDS, runs the whole sign-off and the own target scripts |
| `make synth` | ORFS synthesis with the SRAM views copied at run time |
| `make place` | floorplan, macros, pins, scan flops, power grid, placement, scan stitching and repair |
| `make cts` | the clock trees, with setup and hold repair at ss and hold repair at ff |
| `make route` | global routing with repair and antenna repair, then detailed routing |
| `make eco` | the two passes of the change stage on the routed database |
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
