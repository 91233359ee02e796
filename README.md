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

![Placed block](doc/images/pignut_tde_placed.png)

The picture is the placed database of run 002 (see runs/): SRAM macros in
dark blue, the transform's two bin datapaths (blue) above and below the
twiddle pair, the correlator (green), the phase fit (magenta), the
sequencer (brown), the registers (teal) in the north-east, and capture and
FIFO (red, orange) at the west edge.

## Status

The RTL is complete at full size (`LAGS` = 16) and passes its testbench and
the mutant bars. The flow runs through floorplan, scan flop replacement,
power grid, global and detailed placement and placement timing repair.
Clock trees, scan stitching, routing, GDS and the whole sign-off run are not
done yet, so the design is **not signed off**. RTL is not frozen.

Figures come from commit `7476233` and later commits of the same RTL: the
testbench and mutants from `signoff run --only lock,design,bench,mutants`,
synthesis from run 001 and placement from run 002 (see runs/).

| target | limit | measured | run |
|---|---|---|---|
| throughput, `bench_frame_cycles` | 18,000 at most | 17,329 | bench, workload run |
| testbench runs | all pass | 12 of 12 | bench |
| mutants caught, all / control | 85% / 70% | 93.3% (28 of 30) / 70% (14 of 20) | mutants |
| four-state reset simulation | no unknown control output | 0 unknown in 991 checks | `scripts/four_state.sh` |
| synthesized cells | about 38,000 (ceiling 76,000) | 59,989 | 001 |
| utilization at the floorplan | 45% | 45.00% (47.69% placed) | 002 |
| core outline | 1.5:1 | 1.46:1 (2,840.5 x 1,942.1 um) | 002 |
| placed setup slack, `clk_core`, ss, func | about -0.6 ns or better | -0.087 ns (TNS -0.522 ns) | 002 |
| placed setup slack, `clk_cfg` / `clk_adc` | | +5.465 ns / -0.200 ns (ideal clock) | 002 |
| setup and hold at ss, tt and ff, both modes | no negative slack | not run | |
| skew, insertion delay | 0.6 ns; 3.5 / 3.5 / 3.0 ns | stock tree: up to 7.75 ns insertion, about 3.3 ns spread on `clk_core` (not measured by a script yet) | 004 |
| hold buffers | under 8% of cell area | not run | |
| static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run (no routing) | |

Open items:

* The synthesized cell count is 58% over the planned 38,000. ABC's area
  script, which maps for delay, is needed for the phase fit's timing and
  nearly doubles the count; at `LAGS` = 16 it is still the count nearest
  38,000 (run 001).
* The core is 1.46:1 instead of 1.5:1, so that both macro rows keep their
  routing-grid alignment at 45% (run 002).
* The correlator is placed north-east of the twiddle pair, not west of it
  as planned; no placement region holds it yet.
* 14 `clk_core` endpoints in the phase fit's multiplier miss by up to
  0.087 ns at placement; the 25 `adc_*` input misses are an ideal-clock
  effect that the clock tree should remove, not yet shown.
* Scan chains are not stitched, so `scan_out` is tied low and no scan shift
  simulation exists yet.
* The SRAM corner factors in the constraints rest on the standard cells'
  corner ratios, because the macros have a typical view only; every SRAM
  timing figure is an estimate.

## Building

You need the machine's tools: Yosys with `read_slang`, OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout,
the sky130A kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is
the project's sign-off and is not part of this repository.

| command | what it does |
|---|---|
| `make ci` | the test command: what continuous integration runs |
| `make synth` | ORFS synthesis with the SRAM views copied at run time |
| `make place` | floorplan, macros, pins, scan flops, power grid, placement and repair |
| `make report-place` | placed timing at the slow corner, per clock |
| `make cts` | a first clock tree with setup and hold repair (not yet the sign-off stage) |
| `make image` | the placed layout picture |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `scripts/four_state.sh` | the four-state reset simulation in Icarus |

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
