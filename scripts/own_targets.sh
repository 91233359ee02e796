#!/usr/bin/env bash
# PIGNUT-TDE own target scripts

# usage: scripts/own_targets.sh SUMMARY, with RESULTS, REPORTS, MACRO_VIEWS, SPEF (the slow corner's extracted
# parasitics) and HOLD_SPEF (the fast corner's, by default beside SPEF) set, as 'make own-targets' does.
# Each figure line is "key value target PASS|MISS". A figure that misses needs a row under its key in
# signoff/pending, and a row whose figure passes must go. The exit status is 1 when a script cannot run,
# a miss has no row, or a row is stale.

set -uo pipefail
cd "$(dirname "$0")/.."
summary=${1:?usage: scripts/own_targets.sh SUMMARY}
results=${RESULTS:?RESULTS is not set}
reports=${REPORTS:?REPORTS is not set}
spef=${SPEF:?SPEF is not set}
hold_spef=${HOLD_SPEF:-$(dirname "$spef")/ff_n40C_1v95.spef}
openroad_command=${OPENROAD:-openroad -no_init -no_splash -threads 8 -exit}
pending=signoff/pending
status=0
mkdir -p "$(dirname "$summary")" "$reports"
: > "$summary"

# check the inputs
for file in "$results/6_final.odb" "$results/2_1_floorplan.odb" "$results/6_final.v" "$reports/scan_chains.txt" "$spef" "$hold_spef"; do
    if [ ! -s "$file" ]; then
        echo "own_targets: missing $file"
        exit 1
    fi
done

# run one OpenROAD script
# A script writes its figures to REPORT, or to FIGURES where one is given, with its report in REPORT.
# A script that exits 2, or leaves no figures, could not run.
run_script() {
    local name=$1
    shift
    local report=$reports/$name.txt
    local figures=$report
    local setting
    for setting in "$@"; do
        case $setting in
            FIGURES=*) figures=${setting#FIGURES=} ;;
        esac
    done
    rm -f "$report" "$figures"
    # shellcheck disable=SC2086
    env "$@" MACRO_VIEWS="$MACRO_VIEWS" REPORT="$report" $openroad_command "scripts/$name.tcl" > "$reports/$name.log" 2>&1
    local code=$?
    if [ "$code" -ge 2 ] || [ ! -s "$figures" ]; then
        echo "own_targets: scripts/$name.tcl could not run (exit $code); see $reports/$name.log"
        status=1
        return
    fi
    cat "$figures" >> "$summary"
}

# clock trees, hold buffers, utilization
run_script clock_report DESIGN_ODB="$results/6_final.odb" SPEF="$spef"
run_script hold_buffers DESIGN_ODB="$results/6_final.odb" SPEF="$hold_spef" FIGURES="$reports/hold_buffers_figures.txt"
run_script utilization DESIGN_ODB="$results/6_final.odb" FLOORPLAN_ODB="$results/2_1_floorplan.odb"

# SRAM hold requirement at ss and ff
# Both modes hold every SRAM input pin to the 50 ps hold uncertainty there.
for mode in func shift; do
    for role in slow fast; do
        report=$reports/sram_hold_${mode}_$role.txt
        rm -f "$report"
        # shellcheck disable=SC2086
        env DESIGN_ODB="$results/6_final.odb" MACRO_VIEWS="$MACRO_VIEWS" MODE=$mode ROLE=$role REPORT="$report" \
            $openroad_command scripts/sram_hold.tcl > "$reports/sram_hold_${mode}_$role.log" 2>&1
        code=$?
        if [ "$code" -ge 2 ] || [ ! -s "$report" ]; then
            echo "own_targets: scripts/sram_hold.tcl could not run in $mode at $role (exit $code); see $reports/sram_hold_${mode}_$role.log"
            status=1
        else
            cat "$report" >> "$summary"
        fi
    done
done

# scan shift through every chain
bash scripts/scan_shift.sh "$results/6_final.v" "$reports/scan_chains.txt" > "$reports/scan_shift.log" 2>&1
code=$?
tail -n 12 "$reports/scan_shift.log"
if grep -q '^SCAN_SHIFT PASS' "$reports/scan_shift.log" && [ "$code" -eq 0 ]; then
    echo "scan_shift_chains 8 8 PASS" >> "$summary"
elif grep -q '^SCAN_SHIFT FAIL' "$reports/scan_shift.log"; then
    echo "scan_shift_chains $(grep -c '^scan_shift: chain [0-9]* PASS' "$reports/scan_shift.log") 8 MISS" >> "$summary"
else
    echo "own_targets: scripts/scan_shift.sh could not run (exit $code); see $reports/scan_shift.log"
    status=1
fi

# hold each figure to signoff/pending
echo "figures in $summary:"
cat "$summary"
while read -r key value target result; do
    if [ -z "$key" ]; then
        continue
    fi
    listed=0
    if [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
        listed=1
    fi
    case "$result" in
        PASS)
            if [ "$listed" -eq 1 ]; then
                echo "own_targets: $key passes ($value against $target), so its row in $pending must go"
                status=1
            fi
            ;;
        MISS)
            if [ "$listed" -eq 0 ]; then
                echo "own_targets: $key misses ($value against $target) and has no row in $pending"
                status=1
            fi
            ;;
        *)
            echo "own_targets: unparsed figure line: $key $value $target $result"
            status=1
            ;;
    esac
done < "$summary"
if [ "$status" -eq 0 ]; then
    echo "OWN_TARGETS PASS: every figure meets its target or stands in $pending"
else
    echo "OWN_TARGETS FAIL"
fi
exit "$status"
