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

The picture is the placed database of run 002 (see runs/).

## Status

The RTL is complete at full size (`LAGS` = 16) and passes its testbench and
the mutant bars. The flow runs through floorplan, scan flop replacement,
power grid, global and detailed placement and placement timing repair.
Clock trees, routing, GDS and the whole sign-off run are not done yet, so the
design is **not signed off**.

| target | limit | measured | run |
|---|---|---|---|
| throughput (`bench_frame_cycles`) | 18,000 at most | 17,329 | bench at commit of run 001 |
| testbench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench` |
| mutants, all and control | 85% and 70% | see runs/ | `signoff run --only ...,mutants` |
| synthesized cells | about 38,000 (ceiling 76,000) | 59,989 | run 001 |
| placed setup slack, `clk_core`, ss_100C_1v60, func | about -0.6 ns or better | see runs/ | run 002 |
| setup and hold at every corner, both modes | 0 | not run | |
| skew, insertion delay, hold buffers | 0.6 ns, 3.5/3.0 ns, 8% | not run (no clock tree yet) | |
| static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run (no routing yet) | |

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
