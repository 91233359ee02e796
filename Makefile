# PIGNUT-TDE build

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(CURDIR)
FLOW_DIR    ?= build/flow
RESULTS     := $(FLOW_DIR)/results/sky130hd/pignut_tde/base
LOGS        := $(FLOW_DIR)/logs/sky130hd/pignut_tde/base
REPORTS     := $(FLOW_DIR)/reports/sky130hd/pignut_tde/base
MACRO_VIEWS := $(FLOW_DIR)/macros
# Every stage and every recorded run uses this thread count, since the placer's and router's results
# change with it. A run at another count (NUM_CORES=N on the command line) says so in its record.
NUM_CORES   := 12

SRAM_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS      := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
RTL         := $(sort $(wildcard rtl/*.sv))
SDC_FLOW    := constraints/pignut_tde_flow.sdc

ORFS     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
            WORK_HOME=$(abspath $(FLOW_DIR)) MACRO_VIEW_DIR=$(abspath $(MACRO_VIEWS)) PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(NUM_CORES)
# The stages run with no stack limit, since the timer's incremental levelization recurses once a
# level and overflowed the 8 MB default on the routed block (signal 11 in run 019).
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
STAGE    = mkdir -p $(LOGS) && cd $(PROJECT_DIR) && ulimit -s unlimited && /usr/bin/time -f 'STAGE $@ %e s, %M kB' env \
           PROJECT_DIR=$(PROJECT_DIR) RESULTS=$(RESULTS) REPORTS=$(REPORTS) MACRO_VIEWS=$(MACRO_VIEWS) NUM_CORES=$(NUM_CORES) \
           SDC_FLOW=$(SDC_FLOW) HOLD_MARGIN=$(HOLD_MARGIN)

.PHONY: all ci synth floorplan place cts route eco final image-routed own-targets signoff ci-flow early check-design check-floorplan report-place image macro-views

all: place

# run-time SRAM views
# The Liberty loses the 0.04 ns slew limit on address and mask pins, and each LEF input pin gets antenna gate area.
macro-views: $(foreach m,$(MACROS),$(MACRO_VIEWS)/$(m).lib $(MACRO_VIEWS)/$(m).lef)

$(MACRO_VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@

$(MACRO_VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef flow/scripts/antenna_lef.tcl
	mkdir -p $(@D)
	tclsh flow/scripts/antenna_lef.tcl $< $@

# synthesis
synth: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(RTL) flow/config.mk $(foreach m,$(MACROS),$(MACRO_VIEWS)/$(m).lib $(MACRO_VIEWS)/$(m).lef)
	mkdir -p $(LOGS)
	/usr/bin/time -f 'STAGE synth %e s, %M kB' $(ORFS) $(abspath $@) 2>&1 | tee $(LOGS)/synth.log | grep -E 'STAGE|Error|ERROR'
	test -s $@
	touch $@
	tclsh flow/scripts/synth_units.tcl $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_units.txt

# own stages
# Each stage reads the previous stage's database and writes its own, and is redone only when its inputs change.
SETUP   := flow/scripts/setup.tcl $(SDC_FLOW) constraints/pignut_tde_func.sdc
RUN_TCL = $(STAGE) $(2) $(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(notdir $(basename $@)).log | grep -v -E '^\[INFO|^$$' ; test -s $@

floorplan: $(RESULTS)/2_3_pdn.odb

$(RESULTS)/2_1_floorplan.odb: flow/scripts/floorplan.tcl $(RESULTS)/1_2_yosys.v $(SETUP)
	$(call RUN_TCL,$<)

$(RESULTS)/2_2_scan.odb: flow/scripts/scan.tcl $(RESULTS)/2_1_floorplan.odb $(SETUP)
	$(call RUN_TCL,$<)

$(RESULTS)/2_3_pdn.odb: flow/scripts/pdn.tcl $(RESULTS)/2_2_scan.odb $(SETUP)
	$(call RUN_TCL,$<)

place: $(RESULTS)/3_3_place.odb

$(RESULTS)/3_1_global_place.odb: flow/scripts/global_place.tcl $(RESULTS)/2_3_pdn.odb $(SETUP)
	$(call RUN_TCL,$<)

$(RESULTS)/3_1_stitched.odb: flow/scripts/stitch.tcl $(RESULTS)/3_1_global_place.odb $(SETUP)
	$(call RUN_TCL,$<)

$(RESULTS)/3_2_detail_place.odb: flow/scripts/detail_place.tcl $(RESULTS)/3_1_stitched.odb $(SETUP)
	$(call RUN_TCL,$<)

$(RESULTS)/3_3_place.odb: flow/scripts/repair.tcl $(RESULTS)/3_2_detail_place.odb $(SETUP)
	$(call RUN_TCL,$<)

# clock trees
# The trees are built and repaired at the slow corner, then hold is repaired at the fast one. The hold
# margin is the flow's own, beyond the SDC's 50 ps uncertainty.
HOLD_MARGIN := 0.1
cts: $(RESULTS)/4_2_hold.odb

$(RESULTS)/4_1_cts.odb: flow/scripts/cts.tcl $(RESULTS)/3_3_place.odb $(SETUP)
	$(call RUN_TCL,$<)

$(RESULTS)/4_2_hold.odb: flow/scripts/hold_fast.tcl $(RESULTS)/4_1_cts.odb $(SETUP)
	$(call RUN_TCL,$<,FLOW_CORNER=fast)

# routing
route: $(RESULTS)/5_2_route.odb

$(RESULTS)/5_1_grt.odb: flow/scripts/global_route.tcl $(RESULTS)/4_2_hold.odb $(SETUP)
	$(call RUN_TCL,$<)

$(RESULTS)/5_2_route.odb: flow/scripts/detail_route.tcl $(RESULTS)/5_1_grt.odb $(SETUP)
	$(call RUN_TCL,$<)

# change on the routed database
# The routed wires are extracted in a session of their own, since extraction changes the router's
# patches. The change stage then buffers the ports, repairs slew, capacitance and setup, and repairs
# hold at the three corners at once, routes the changed nets and repairs antennas again.
eco: $(RESULTS)/5_6_falling.odb

# Each flow corner's parasitics come from a session of their own, with that corner's RC rules.
RC_CORNERS := slow typical fast

$(RESULTS)/5_2_route.%.spef: flow/scripts/extract.tcl $(RESULTS)/5_2_route.odb $(SETUP)
	$(call RUN_TCL,$<,ECO_FROM=5_2_route RC_CORNER=$*)

$(RESULTS)/5_3_eco.odb: flow/scripts/eco.tcl $(RESULTS)/5_2_route.odb $(foreach c,$(RC_CORNERS),$(RESULTS)/5_2_route.$(c).spef) $(SETUP)
	$(call RUN_TCL,$<,FLOW_CORNER=all ECO_FROM=5_2_route ECO_TO=5_3_eco ECO_PASS=1)

# second pass
# The first pass's antenna diodes load some nets past the slew limit, and its routes move a few paths.
$(RESULTS)/5_3_eco.%.spef: flow/scripts/extract.tcl $(RESULTS)/5_3_eco.odb $(SETUP)
	$(call RUN_TCL,$<,ECO_FROM=5_3_eco RC_CORNER=$*)

$(RESULTS)/5_4_eco.odb: flow/scripts/eco.tcl $(RESULTS)/5_3_eco.odb $(foreach c,$(RC_CORNERS),$(RESULTS)/5_3_eco.$(c).spef) $(SETUP)
	$(call RUN_TCL,$<,FLOW_CORNER=all ECO_FROM=5_3_eco ECO_TO=5_4_eco ECO_PASS=2)

# third pass
# The second pass's routes leave a few nets too long for their slew, which no repair sees since it
# estimates wires from their pins' span. The third pass splits each halfway along its route.
$(RESULTS)/5_4_eco.%.spef: flow/scripts/extract.tcl $(RESULTS)/5_4_eco.odb $(SETUP)
	$(call RUN_TCL,$<,ECO_FROM=5_4_eco RC_CORNER=$*)

$(RESULTS)/5_5_slew.odb: flow/scripts/eco.tcl $(RESULTS)/5_4_eco.odb $(foreach c,$(RC_CORNERS),$(RESULTS)/5_4_eco.$(c).spef) $(SETUP)
	$(call RUN_TCL,$<,FLOW_CORNER=all ECO_FROM=5_4_eco ECO_TO=5_5_slew ECO_PASS=3)

# falling-edge branch trim
# The capture registers' delay steps, which the tree stage sizes for the shift paths on estimated wires,
# can leave them over sign-off's 0.5 ns from clk_adc's mean arrival once routed. The steps nearest
# their inverter are taken out until the lead is 0.4 ns or less at ss.
$(RESULTS)/5_5_slew.%.spef: flow/scripts/extract.tcl $(RESULTS)/5_5_slew.odb $(SETUP)
	$(call RUN_TCL,$<,ECO_FROM=5_5_slew RC_CORNER=$*)

$(RESULTS)/5_6_falling.odb: flow/scripts/falling_trim.tcl $(RESULTS)/5_5_slew.odb $(RESULTS)/5_5_slew.slow.spef $(SETUP)
	$(call RUN_TCL,$<,FLOW_CORNER=slow)

# final database and GDS
# ORFS streams the DEF with the kit's cell and SRAM layouts into the GDS.
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: flow/scripts/final.tcl $(RESULTS)/5_6_falling.odb $(SETUP)
	$(call RUN_TCL,$<)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	rm -f $@ $(RESULTS)/6_1_merged.gds
	/usr/bin/time -f 'STAGE gds %e s, %M kB' $(ORFS) do-gds 2>&1 | tee $(LOGS)/6_gds.log | grep -E 'STAGE|Error|ERROR' || true
	test -s $@

# placement report
report-place: $(REPORTS)/3_place_timing.rpt

$(REPORTS)/3_place_timing.rpt: flow/scripts/report_place.tcl $(RESULTS)/3_3_place.odb $(SETUP) constraints/pignut_tde_func.sdc
	$(call RUN_TCL,$<)
	grep -h '^STAGE' $(LOGS)/*.log | tee $(REPORTS)/stage_times.txt

# layout picture
image: $(REPORTS)/pignut_tde_placed.png

$(REPORTS)/pignut_tde_placed.png: scripts/layout_image.py flow/scripts/placement_boxes.tcl $(RESULTS)/3_3_place.odb
	$(STAGE) $(OPENROAD) flow/scripts/placement_boxes.tcl > $(LOGS)/image.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_image.py -rd boxes=$(REPORTS)/3_place_boxes.txt -rd out=$@ >> $(LOGS)/image.log 2>&1
	test -s $@

# routed layout picture
image-routed: $(REPORTS)/pignut_tde_routed.png

$(REPORTS)/pignut_tde_routed.png: scripts/routed_image.py $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/routed_image.py -rd gds=$(RESULTS)/6_final.gds -rd out=$@ > $(LOGS)/image_routed.log 2>&1
	test -s $@

# the project's own target scripts
# Insertion delay, skew and utilization, which the sign-off command does not measure, on the final
# database with the sign-off run's slow-corner parasitics, hold buffers by cause with its fast-corner
# parasitics into hold_buffers.txt, and the scan shift simulation through every chain of the final
# netlist. Each figure goes to own_targets.txt. The target fails when a script cannot run, or when a
# figure misses and signoff/pending has no row for it.
SIGNOFF_OUT := build/signoff/pignut_tde
OWN_TARGETS := $(REPORTS)/own_targets.txt

own-targets: $(RESULTS)/6_final.odb $(RESULTS)/2_1_floorplan.odb
	MACRO_VIEWS=$(MACRO_VIEWS) RESULTS=$(RESULTS) REPORTS=$(REPORTS) SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	    HOLD_SPEF=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef OPENROAD="$(OPENROAD)" bash scripts/own_targets.sh $(OWN_TARGETS)

# sign-off
# Rebuilds every result from the checkout to GDS, runs the whole sign-off command, then the project's
# own target scripts, the hand-off views and the models' check against the block. Each runs whatever
# the others give; the target fails if any fails. HANDOFF_RUN names the run in the manifest.
# SIGNOFF_ARGS passes options to the command, such as --record for a run whose figures are recorded.
SIGNOFF_ARGS ?=

signoff: $(RESULTS)/6_final.gds $(REPORTS)/pignut_tde_routed.png
	status=0; \
	signoff run signoff/pignut_tde.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-targets || status=1; \
	$(MAKE) --no-print-directory -j 4 handoff HANDOFF_RUN=$(or $(HANDOFF_RUN),unrecorded) || status=1; \
	$(MAKE) --no-print-directory check-models || status=1; \
	exit $$status

# checks
# CI runs the flow through global placement and its legalization, and holds the result to the constraints,
# the macro rules, the supplies and the floorplan and scan targets. CHECK_ODB names another database to check.
CHECK_ODB ?= $(RESULTS)/3_2_detail_place.odb
MODE_SDCS := constraints/pignut_tde_func.sdc constraints/pignut_tde_shift.sdc
CHECK    := MACRO_VIEWS=$(MACRO_VIEWS) DESIGN_ODB=$(CHECK_ODB)

check-design: $(CHECK_ODB)
	$(CHECK) SDC=$(SDC_FLOW) $(OPENROAD) scripts/check_design.tcl 2>&1 | grep -v '^\[INFO ODB'
	for sdc in $(MODE_SDCS); do \
	    $(CHECK) SDC=$$sdc ONE_MODE=1 $(OPENROAD) scripts/check_design.tcl 2>&1 | grep -v '^\[INFO ODB'; \
	done

check-floorplan: $(CHECK_ODB) $(RESULTS)/2_1_floorplan.odb
	FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb DESIGN_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'

ci-flow: $(RESULTS)/3_2_detail_place.odb
	$(MAKE) --no-print-directory check-design check-floorplan CHECK_ODB=$<

# early sign-off
# The constraints and taps of the legalized placement, whose chains are stitched, in every mode and
# corner. The best verdict of an early run is SIGNOFF PARTIAL with nothing failed, and the target fails
# on any other. The database is no prerequisite here, so that the target never starts a flow stage.
EARLY_ODB  ?= $(RESULTS)/3_2_detail_place.odb
EARLY_OUT  ?= build/signoff/pignut_tde.early
EARLY_JOBS ?= 4

early:
	test -s $(EARLY_ODB)
	mkdir -p $(dir $(EARLY_OUT))
	signoff run signoff/pignut_tde.toml --early $(EARLY_ODB) -j $(EARLY_JOBS) --out $(EARLY_OUT) | tee $(EARLY_OUT).txt
	tail -n 1 $(EARLY_OUT).txt | grep -Eq '^SIGNOFF PARTIAL pignut_tde \(not signed off\): [0-9]+ passed; (not applicable: [^;]*; )?not run: '

# continuous integration
# The README names this target as the test command. Four jobs run side by side, each at a pinned thread
# count: the bench with its mutants and coverage (CI_CHECK_JOBS), the model's cases, the four-state reset
# simulation, and the flow through placement legalization (CI_FLOW_CORES) with its own checks. Each job
# writes its verdict and time to build/ci, and scripts/ci_summary.sh counts them; a job that wrote none
# counts as failed.
CI_DIR        := build/ci
CI_CHECK_JOBS := 4
CI_FLOW_CORES := 10
CI_JOBS       := checks model four_state layout
CI_RUN         = start=$$(date +%s); status=pass; { $(2); } > $(CI_DIR)/$(1).log 2>&1 || status=fail; \
                 echo "$$status $$(( $$(date +%s) - start )) s" > $(CI_DIR)/$(1).status; \
                 echo "== ci $(1): $$(cat $(CI_DIR)/$(1).status)"; cat $(CI_DIR)/$(1).log

.PHONY: $(addprefix ci-job-,$(CI_JOBS))

ci:
	rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory -k -j $(words $(CI_JOBS)) -O $(addprefix ci-job-,$(CI_JOBS)) || true
	bash scripts/ci_summary.sh $(CI_DIR) $(CI_JOBS)

# The check list is a variable, since call would split its commas into arguments. The job passes only
# when the command reports every listed check passed.
CI_CHECKS      := lock,design,bench,mutants,coverage
CI_CHECK_COUNT := 5

ci-job-checks:
	$(call CI_RUN,checks,signoff run signoff/pignut_tde.toml --only $(CI_CHECKS) -j $(CI_CHECK_JOBS) --out $(CI_DIR)/signoff | tee $(CI_DIR)/checks.out && \
	    grep -Eq '^SIGNOFF PARTIAL pignut_tde \(not signed off\): $(CI_CHECK_COUNT) passed;' $(CI_DIR)/checks.out)

ci-job-model:
	$(call CI_RUN,model,python3 model/pignut_model.py --check)

ci-job-four_state:
	$(call CI_RUN,four_state,BUILD_DIR=$(CI_DIR)/four_state bash scripts/four_state.sh)

# The flow job holds the legalized placement to the project's own checks, then to the early sign-off.
ci-job-layout:
	$(call CI_RUN,layout,$(MAKE) --no-print-directory ci-flow NUM_CORES=$(CI_FLOW_CORES) && \
	    $(MAKE) --no-print-directory early EARLY_JOBS=$(CI_FLOW_CORES) EARLY_OUT=$(CI_DIR)/early)

# the hand-off views
include flow/models.mk
include flow/handoff.mk
