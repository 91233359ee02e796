#!/usr/bin/env bash
# PIGNUT-TDE timing model check

# usage: scripts/check_models.sh REPORT, with HANDOFF_DIR (the Liberty models), RESULTS (the routed block),
# MACRO_VIEWS and SIGNOFF_OUT (its parasitics/CORNER.spef) set, as 'make check-models' does.
# CORNERS may name fewer corners for a trial. The exit status is 1 when a model and the routed block differ
# or a port or arc is missing, and 2 when a corner cannot be read or a step cannot run.

set -uo pipefail
cd "$(dirname "$0")/.."
report=${1:?usage: scripts/check_models.sh REPORT}
handoff=${HANDOFF_DIR:?HANDOFF_DIR is not set}
results=${RESULTS:?RESULTS is not set}
macro_views=${MACRO_VIEWS:?MACRO_VIEWS is not set}
signoff_out=${SIGNOFF_OUT:?SIGNOFF_OUT is not set}
corners=${CORNERS:-ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
openroad_command=${OPENROAD:-openroad -no_init -no_splash -threads 4 -exit}
sta_command=${STA:-sta -no_init -no_splash -threads 4 -exit}
work=$(dirname "$report")/check_models
mkdir -p "$work"
: > "$report"

# check the tools
for tool in ${openroad_command%% *} ${sta_command%% *}; do
    if ! command -v "$tool" > /dev/null; then
        echo "check_models: $tool is not installed" | tee -a "$report"
        exit 2
    fi
done

# check each corner
# A step that exits without its verdict line crashed, whatever its status.
cannot_run=0
differ=0
for corner in $corners; do
    model=$handoff/pignut_tde_$corner.lib
    spef=$signoff_out/parasitics/$corner.spef
    missing=
    for file in "$model" "$spef" "$results/6_final.odb"; do
        if [ ! -s "$file" ]; then
            missing="$missing $file"
        fi
    done
    if [ -n "$missing" ]; then
        echo "check_models: cannot read corner $corner, missing$missing" | tee -a "$report"
        cannot_run=1
        continue
    fi
    echo "check_models: timing the routed block at $corner"
    rm -f "$work/$corner/flat.tsv"
    # shellcheck disable=SC2086
    (ulimit -s unlimited; env CHECK_STEP=flat CORNER="$corner" WORK="$work/$corner" RESULTS="$results" \
        MACRO_VIEWS="$macro_views" SPEF="$spef" $openroad_command scripts/check_models.tcl) > "$work/flat_$corner.log" 2>&1
    code=$?
    if [ "$code" -ne 0 ] || [ ! -s "$work/$corner/flat.tsv" ]; then
        echo "check_models: the routed block could not be timed at $corner (exit $code); see $work/flat_$corner.log" | tee -a "$report"
        tail -n 3 "$work/flat_$corner.log"
        cannot_run=1
        continue
    fi
    echo "check_models: timing $model"
    # shellcheck disable=SC2086
    env CHECK_STEP=model CORNER="$corner" WORK="$work/$corner" MODEL="$model" TOLERANCE="${TOLERANCE:-}" \
        $sta_command scripts/check_models.tcl > "$work/model_$corner.log" 2>&1
    code=$?
    sed -n '/^corner /,$p' "$work/model_$corner.log" | tee -a "$report"
    if [ "$code" -eq 0 ] && grep -q "^MODEL_CHECK $corner PASS" "$work/model_$corner.log"; then
        continue
    elif [ "$code" -eq 1 ] && grep -q "^MODEL_CHECK $corner FAIL" "$work/model_$corner.log"; then
        differ=1
    else
        echo "check_models: the model at $corner could not be checked (exit $code); see $work/model_$corner.log" | tee -a "$report"
        grep -m 3 -E '^ERROR|Error' "$work/model_$corner.log"
        cannot_run=1
    fi
done

# give the verdict
if [ "$cannot_run" -ne 0 ]; then
    echo "CHECK_MODELS FAIL: a corner could not be checked" | tee -a "$report"
    exit 2
fi
if [ "$differ" -ne 0 ]; then
    echo "CHECK_MODELS FAIL: a model differs from the routed block" | tee -a "$report"
    exit 1
fi
echo "CHECK_MODELS PASS: the models time every compared port as the routed block does at $corners" | tee -a "$report"
