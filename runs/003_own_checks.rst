The project's own checks, each seen to fail
============================================

Each check that the project writes was run once on a deliberately broken
scratch copy of the project, outside the repository, and failed as it
should. The copies are not kept. The sign-off command's own checks are not
listed here.

=============================  ===========================================  ==========================================
Check                          Bad input                                    Outcome
=============================  ===========================================  ==========================================
scripts/check_design.tcl       an SDC line that names a missing port        fails: STA warning turned into an error
scripts/check_design.tcl       the sample port's input delays removed       fails: unconstrained endpoints
scripts/check_design.tcl       a macro turned R90                           fails: illegal macro orientation
scripts/check_design.tcl       vccd1 of one macro left dangling             fails: unconnected supply pin
scripts/check_design.tcl       the met4 to met5 vias cut                    fails: check_power_grid
scripts/check_floorplan.tcl    one pin moved to another edge                fails: pin side
scripts/check_floorplan.tcl    a macro turned R180                          fails: orientation against the plan
scripts/check_floorplan.tcl    a cell placed inside a macro halo            fails: keep-out
scripts/check_floorplan.tcl    one flop left without scan                   fails: scan flops replaced
scripts/check_floorplan.tcl    routing layers changed in the settings       fails: routing layers met1 to met5
scripts/check_floorplan.tcl    floorplan utilization of 43.77%              fails: utilization at the floorplan
scripts/four_state.sh          the reset of res_valid removed               exit 1: "res_valid is x at 200.000 ns"
scripts/four_state.sh          a syntax error, no iverilog, a bad PDK_ROOT  exit 1 each, with a message
model/pignut_model.py --check  a fraction changed by 1 in workload.hex      exit 1: "FAIL workload.hex frame 3 word 4"
model/pignut_model.py --check  one window word zeroed                       exit 1: three fields differ
frame_ring slot assertion      a forced read and write of one slot          the assertion fires
=============================  ===========================================  ==========================================

A check that cannot run fails: the scripts stop with a non-zero exit on a
missing tool, file or report line, and CI runs under ``set -e`` and make's
``pipefail``.

Scripts added in the sign-off pass
----------------------------------

Each was run once on a bad input, on databases and netlists of the runs
recorded in 005 to 007.

=============================  ===============================================  ==========================================
Check                          Bad input                                        Result
=============================  ===============================================  ==========================================
scripts/scan_shift.sh          SI of chains 2 and 5 swapped at element 300      chains 2 and 5 FAIL (138 scan_out misses each), exit 1
scripts/scan_shift.sh          SI of chain 3 elements 200 and 400 swapped       chain 3 FAIL (140 and 341 misses), exit 1
scripts/scan_shift.sh          SI of chain 6 element 400 cut                    chain 6 FAIL (257 and 277 misses), exit 1
scripts/clock_report.tcl       a database without clock tree (3_3_place)        exit 2: "clk_core reaches its 4574 sinks through no buffer"
scripts/clock_report.tcl       TARGETS=clock_skew_clk_cfg=0.45                  exit 1: "clock_skew_clk_cfg 0.500 <=0.45 MISS"
scripts/clock_report.tcl       TARGETS=clock_skew_clk_cfg=0.7                   exit 2: a target may not be relaxed
scripts/hold_buffers.tcl       a database without clock tree                    exit 2: "no register clock pin is driven by a buffer"
scripts/hold_buffers.tcl       TARGETS=hold_buffer_area_pct=0.2                 exit 1: "hold_buffer_area_pct 0.22 <0.2 MISS"
scripts/utilization.tcl        the placed database as FLOORPLAN_ODB             exit 2: it holds 5399 scan flops
scripts/utilization.tcl        TARGETS=utilization_placed_pct=48                exit 1: "utilization_placed_pct 48.14 45.00..48 MISS"
scripts/own_targets.sh         misses with no row in signoff/pending            exit 1, one line for each such figure
=============================  ===============================================  ==========================================

The scan shift simulation gives flops and latches a 1 ns delay on Q
(``-DUNIT_DELAY=#1``): with zero-delay cell models the netlist after the
clock tree failed all eight chains, since a flop deep in the tree saw its
neighbour's new value in the same time step.
