# PIGNUT-TDE hand-off views

# 'make -j4 handoff HANDOFF_RUN=NNN' writes the views that chip integration receives into build/handoff: from
# the final database, sign-off's extractions and report, and the hold buffer report. Nothing is written into
# the database. Each OpenROAD and sta session runs one thread, so -j4 runs at most four threads. Intermediate
# files, logs and each step's time go to build/handoff_work. The Makefile includes this file at its end, after
# RESULTS, REPORTS, MACRO_VIEWS and SIGNOFF_OUT are set.
HANDOFF_RUN        ?=
HANDOFF            := build/handoff
HANDOFF_WORK       := build/handoff_work
HANDOFF_CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES      := func shift
HOLD_BUFFER_REPORT ?= $(REPORTS)/hold_buffers.txt
SIGNOFF_HELPER     := /opt/signoff/sdc.tcl

HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
HANDOFF_STA      := sta -no_init -no_splash -threads 1 -exit
HANDOFF_ENV       = RESULTS=$(abspath $(RESULTS)) MACRO_VIEWS=$(abspath $(MACRO_VIEWS))
HANDOFF_STEP      = mkdir -p $(HANDOFF) $(HANDOFF_WORK)/sdc && /usr/bin/time -a -o $(HANDOFF_WORK)/step_times.txt \
                    -f 'HANDOFF $(notdir $@) %e s, %M kB'

# The shift mode gets models of its own, since the functional mode holds scan_en low and leaves the scan
# ports untimed.
HANDOFF_MODELS := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/pignut_tde_$(c).lib $(HANDOFF)/pignut_tde_shift_$(c).lib)
HANDOFF_VIEWS  := $(HANDOFF)/pignut_tde.gds $(HANDOFF)/pignut_tde.lef $(HANDOFF)/pignut_tde.v \
                  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/pignut_tde_$(c).spef) $(HANDOFF_MODELS) \
                  $(foreach m,$(HANDOFF_MODES),$(HANDOFF)/pignut_tde_$(m).sdc) $(HANDOFF)/hold_buffers.txt
HANDOFF_CHECKS := $(HANDOFF_WORK)/check_lef.txt \
                  $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/check_$(m)_$(c).txt))

# sources
# The database and its extractions come from a finished sign-off run and are named in no rule's
# prerequisites, so that the hand-off never starts a flow stage. The stamp, their sizes and times in a fixed order,
# changes when one of them does. An extraction older than the database was made by an earlier sign-off run.
# The manifest reads sign-off's report on every call, so the report is not part of the stamp.
HANDOFF_SOURCES := $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.v \
                   $(foreach c,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/parasitics/$(c).spef) \
                   $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                   $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
HANDOFF_STAMP   := $(HANDOFF_WORK)/sources.txt

.PHONY: handoff-sources
$(HANDOFF_STAMP): handoff-sources
	@mkdir -p $(@D)
	@for file in $(HANDOFF_SOURCES) $(SIGNOFF_OUT)/report.json; do \
	    test -s $$file || { echo "handoff: missing $$file"; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	    test $(SIGNOFF_OUT)/parasitics/$$corner.spef -nt $(RESULTS)/6_final.odb || \
	        { echo "handoff: $(SIGNOFF_OUT)/parasitics/$$corner.spef is older than $(RESULTS)/6_final.odb"; exit 1; }; \
	done
	@stat -L -c '%s %Y' $(abspath $(HANDOFF_SOURCES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: sources changed"; fi

.PHONY: handoff

# manifest
# It is written on every call, so that it always names the current commit and run. A file in the folder that
# no rule wrote fails the target, so that no stale view is handed over.
handoff: flow/scripts/handoff_manifest.sh $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF_STAMP)
	extra=$$(cd $(HANDOFF) && ls | grep -vxF -e manifest.txt $(foreach f,$(notdir $(HANDOFF_VIEWS)),-e $(f)) || true); \
	if [ -n "$$extra" ]; then echo "handoff: $(HANDOFF) holds files that no rule wrote: $$extra"; exit 1; fi
	$(HANDOFF_STEP) env HANDOFF=$(abspath $(HANDOFF)) RESULTS=$(abspath $(RESULTS)) SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT)) \
	    HANDOFF_RUN=$(HANDOFF_RUN) bash $< $(HANDOFF)/manifest.txt $(HANDOFF_CHECKS)
	cat $(HANDOFF_WORK)/step_times.txt

# GDS and netlist
# The GDS is the flow's, with fill, which the manifest holds to the one that sign-off read.
$(HANDOFF)/pignut_tde.gds: $(HANDOFF_STAMP)
	$(HANDOFF_STEP) cp $(RESULTS)/6_final.gds $@

$(HANDOFF)/pignut_tde.v: $(HANDOFF_STAMP)
	$(HANDOFF_STEP) cp $(RESULTS)/6_final.v $@

# sign-off's extractions
$(HANDOFF)/pignut_tde_%.spef: $(HANDOFF_STAMP)
	$(HANDOFF_STEP) cp $(SIGNOFF_OUT)/parasitics/$*.spef $@

# abstract
$(HANDOFF)/pignut_tde.lef: flow/scripts/handoff_lef.tcl $(HANDOFF_STAMP)
	$(HANDOFF_STEP) env $(HANDOFF_ENV) OUTPUT=$(abspath $@) $(HANDOFF_OPENROAD) $< 2>&1 | tee $(HANDOFF_WORK)/lef.log \
	    | grep -E '^(handoff_lef|ERROR)'
	test -s $@

# constraints of one mode and corner
# Each is the mode's SDC as sign-off reads it on the final database, written out with the clock arrivals
# of its port budgets as numbers. Beside it go the transitions that the driving cells give the inputs.
define handoff_corner_sdc
$(HANDOFF_WORK)/sdc/$(1)_$(2).sdc: flow/scripts/handoff_sdc.tcl constraints/pignut_tde_$(1).sdc $(SIGNOFF_HELPER) \
        $(HANDOFF_STAMP) $(HANDOFF)/pignut_tde_$(2).spef
	$$(HANDOFF_STEP) env $$(HANDOFF_ENV) MODE=$(1) CORNER=$(2) SPEF=$(abspath $(HANDOFF))/pignut_tde_$(2).spef \
	    SDC=constraints/pignut_tde_$(1).sdc OUTPUT=$$(abspath $$@) $$(HANDOFF_OPENROAD) $$< 2>&1 | tee $$(basename $$@).log \
	    | grep -E '^(handoff_sdc|ERROR)'
	test -s $$@
endef
$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_sdc,$(m),$(c)))))

# constraints by mode
# The three corners' files become one, with a switch on ::SIGNOFF_ROLE where they differ. The models'
# copy gives each input its driving cell's transition at each corner in place of the cell.
HANDOFF_CORNER_SDCS = $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$(1)_$(c).sdc)

$(HANDOFF)/pignut_tde_func.sdc $(HANDOFF)/pignut_tde_shift.sdc: $(HANDOFF)/pignut_tde_%.sdc: \
        flow/scripts/handoff_merge_sdc.tcl $(call HANDOFF_CORNER_SDCS,%)
	$(HANDOFF_STEP) tclsh $< $* $@ $(wordlist 2,4,$^)

$(HANDOFF_WORK)/model_func.sdc $(HANDOFF_WORK)/model_shift.sdc: $(HANDOFF_WORK)/model_%.sdc: \
        flow/scripts/handoff_merge_sdc.tcl $(call HANDOFF_CORNER_SDCS,%)
	$(HANDOFF_STEP) tclsh $< $* $@ $(wordlist 2,4,$^) model

# timing models
# One OpenROAD session for each model, with exactly one corner loaded.
define handoff_model
$(HANDOFF)/$(3).lib: flow/scripts/handoff_model.tcl $(HANDOFF_WORK)/model_$(1).sdc $(HANDOFF_STAMP) \
        $(HANDOFF)/pignut_tde_$(2).spef
	$$(HANDOFF_STEP) env $$(HANDOFF_ENV) MODE=$(1) CORNER=$(2) SPEF=$(abspath $(HANDOFF))/pignut_tde_$(2).spef \
	    SDC=$(abspath $(HANDOFF_WORK))/model_$(1).sdc OUTPUT=$$(abspath $$@) $$(HANDOFF_OPENROAD) $$< 2>&1 \
	    | tee $(HANDOFF_WORK)/$(3).log | grep -E '^(handoff_model|ERROR)'
	test -s $$@
endef
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_model,func,$(c),pignut_tde_$(c))))
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_model,shift,$(c),pignut_tde_shift_$(c))))

# hold buffer report
# scripts/hold_buffer_report writes it. It is copied on every call, and the target fails while it is missing.
.PHONY: handoff-hold-buffers
$(HANDOFF)/hold_buffers.txt: handoff-hold-buffers
	@test -s $(HOLD_BUFFER_REPORT) || { echo "handoff: $(HOLD_BUFFER_REPORT) is missing; write the hold buffer report first"; exit 1; }
	@mkdir -p $(@D)
	cmp -s $(HOLD_BUFFER_REPORT) $@ || cp $(HOLD_BUFFER_REPORT) $@

# checks
# The abstract is held to the netlist, and each mode's SDC is timed at each corner on the folder's netlist
# and SPEF alone, against the original SDC on the same files.
$(HANDOFF_WORK)/check_lef.txt: scripts/check_handoff_lef.tcl $(HANDOFF)/pignut_tde.lef $(HANDOFF)/pignut_tde.v
	$(HANDOFF_STEP) env HANDOFF=$(abspath $(HANDOFF)) MACRO_VIEWS=$(abspath $(MACRO_VIEWS)) $(HANDOFF_OPENROAD) $< 2>&1 \
	    | tee $(HANDOFF_WORK)/check_lef.log | grep -E '^(check_handoff_lef|CHECK_HANDOFF_LEF|ERROR)'
	grep -E '^check_handoff_lef: (pins by side|[0-9]+ pins with)|^CHECK_HANDOFF_LEF PASS' $(HANDOFF_WORK)/check_lef.log > $@

define handoff_check_sdc
$(HANDOFF_WORK)/check_$(1)_$(2).txt: scripts/check_handoff_sdc.sh scripts/check_handoff_sdc.tcl $(HANDOFF)/pignut_tde_$(1).sdc \
        $(HANDOFF)/pignut_tde.v $(HANDOFF)/pignut_tde_$(2).spef constraints/pignut_tde_$(1).sdc $(SIGNOFF_HELPER)
	$$(HANDOFF_STEP) env HANDOFF=$(abspath $(HANDOFF)) MACRO_VIEWS=$(abspath $(MACRO_VIEWS)) \
	    OPENROAD="$$(HANDOFF_OPENROAD)" STA="$$(HANDOFF_STA)" bash $$< $(1) $(2) $$(abspath $$@)
endef
$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_check_sdc,$(m),$(c)))))
