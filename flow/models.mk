# PIGNUT-TDE hand-off model check

# Times each corner's Liberty model of the block in a wrapper with the specification's port budgets and
# compares it, arc by arc, with the routed block under the func SDC and sign-off's parasitics. The target
# reads whatever models and database the variables name, and builds neither.
HANDOFF_DIR   ?= build/handoff
CHECK_THREADS ?= 4

.PHONY: check-models

check-models:
	HANDOFF_DIR=$(HANDOFF_DIR) RESULTS=$(RESULTS) MACRO_VIEWS=$(MACRO_VIEWS) SIGNOFF_OUT=$(SIGNOFF_OUT) \
	    OPENROAD="openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit" \
	    STA="sta -no_init -no_splash -threads $(CHECK_THREADS) -exit" \
	    bash scripts/check_models.sh $(REPORTS)/check_models.txt
