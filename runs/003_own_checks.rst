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
