#!/usr/bin/env bash
# PIGNUT-TDE hand-off constraints check

# usage: scripts/check_handoff_sdc.sh MODE CORNER RESULT, with HANDOFF (the hand-off folder), MACRO_VIEWS
# and OPENROAD and STA (the commands, each with -exit).
# The hand-off SDC is read in a fresh sta session with the folder's netlist and SPEF, the kit's cell
# Liberty and the SRAM views alone. The project's original SDC is read in an OpenROAD session on the same
# netlist and SPEF, with the kit's LEF views, since its helper asks the database for the SRAM macros.
# Both give the worst setup and hold slack, the worst at the SRAM input pins and each port's worst slack,
# which must agree within TOLERANCE (ns). A warning or error that is not listed below fails the check, and
# so does a session that cannot run.

set -uo pipefail
cd "$(dirname "$0")/.."
mode=${1:?usage: scripts/check_handoff_sdc.sh MODE CORNER RESULT}
corner=${2:?usage: scripts/check_handoff_sdc.sh MODE CORNER RESULT}
result=${3:?usage: scripts/check_handoff_sdc.sh MODE CORNER RESULT}
handoff=${HANDOFF:?HANDOFF is not set}
: "${MACRO_VIEWS:?MACRO_VIEWS is not set}"
openroad_command=${OPENROAD:-openroad -no_init -no_splash -threads 1 -exit}
sta_command=${STA:-sta -no_init -no_splash -threads 1 -exit}
tolerance=${TOLERANCE:-0.0001}
work=$(dirname "$result")/check_${mode}_${corner}
mkdir -p "$work"
rm -f "$result"

for command in "${openroad_command%% *}" "${sta_command%% *}" python3; do
    if ! command -v "$command" > /dev/null; then
        echo "check_handoff_sdc: $command is not installed"
        exit 1
    fi
done

# run one session
# shellcheck disable=SC2086
run_session() {
    local side=$1 sdc=$2
    shift 2
    echo "check_handoff_sdc: $mode at $corner, $side constraints $sdc"
    env HANDOFF="$handoff" MACRO_VIEWS="$MACRO_VIEWS" MODE="$mode" CORNER="$corner" SDC="$sdc" \
        REPORT="$work/$side.txt" "$@" scripts/check_handoff_sdc.tcl > "$work/$side.log" 2>&1
    local code=$?
    if [ "$code" -ne 0 ] || [ ! -s "$work/$side.txt" ]; then
        tail -n 5 "$work/$side.log"
        echo "check_handoff_sdc: the $side session failed (exit $code); see $work/$side.log"
        exit 1
    fi
}

# shellcheck disable=SC2086
run_session handoff "$handoff/pignut_tde_$mode.sdc" $sta_command
# shellcheck disable=SC2086
run_session original "constraints/pignut_tde_$mode.sdc" $openroad_command

# hold the logs to the expected warnings
# The fill and tap cells are physical only, with no Liberty, so sta links them as empty boxes and
# OpenROAD notes their missing Liberty. The SRAM derate passes 2 at the slow corner. clk_cfg's divider
# lies outside the block, so no path joins the clk_core and clk_cfg ports. clk_core and clk_adc have no
# common period, and every path between them is bounded by a maximum delay or a false path.
expected='(STA-198|ORD-2011): .*sky130_fd_sc_hd__(fill_[1248]|tapvpwrvgnd_1) (not found\. Creating black box|has no liberty cell)'
expected+='|STA-1062: generated clock clk_cfg source pin clk_cfg missing paths from master clock clk_core\.$'
expected+='|STA-1010: No common period was found between clocks clk_core and clk_adc\.$'
if [ "$corner" = ss_100C_1v60 ]; then
    expected+='|STA-469: .*derating factor greater than 2\.0\.$'
fi

# OpenROAD writes "[WARNING STA-0469] text", sta "Warning 469: text"; both become "WARNING STA-469: text".
status=0
for side in handoff original; do
    unexpected=$(sed -E -e 's/^\[(WARNING|ERROR) ([A-Z]+)-0*([0-9]+)\] /\1 \2-\3: /' \
        -e 's/^Warning: /WARNING STA-0: /' -e 's/^Warning ([0-9]+): /WARNING STA-\1: /' -e 's/^Error( [0-9]+)?: /ERROR\1: /' "$work/$side.log" \
        | grep -E '^(WARNING|ERROR)' | grep -vE "^WARNING ($expected)" || true)
    if [ -n "$unexpected" ]; then
        echo "$unexpected" | head -n 10
        echo "check_handoff_sdc: the $side session gave $(echo "$unexpected" | wc -l) unexpected warnings or errors; see $work/$side.log"
        status=1
    fi
done

# compare the figures
python3 - "$work/handoff.txt" "$work/original.txt" "$mode" "$corner" "$tolerance" "$result" <<'EOF' || status=1
import sys

handoff_file, original_file, mode, corner, tolerance, result = sys.argv[1:]
tolerance = float(tolerance)


def read(path):
    worst, ports = {}, {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] in ("worst", "sram"):
            worst[f"{words[0]} {words[1]}"] = float(words[2])
        elif len(words) == 6 and words[0] == "port" and words[2] == "max" and words[4] == "min":
            ports[words[1]] = {"max": words[3], "min": words[5]}
        else:
            sys.exit(f"check_handoff_sdc: unparsed line in {path}: {line.strip()}")
    if set(worst) != {"worst setup", "worst hold", "sram setup", "sram hold"} or not ports:
        sys.exit(f"check_handoff_sdc: {path} lacks the worst slacks, the SRAM inputs' or the ports")
    return worst, ports


handoff_worst, handoff_ports = read(handoff_file)
original_worst, original_ports = read(original_file)
misses = []
largest = 0.0
for word in ("worst setup", "worst hold", "sram setup", "sram hold"):
    difference = abs(handoff_worst[word] - original_worst[word])
    largest = max(largest, difference)
    if difference > tolerance:
        misses.append(f"{word}: {handoff_worst[word]:.6f} against {original_worst[word]:.6f}")
if set(handoff_ports) != set(original_ports):
    misses.append(f"the sessions time different ports: {sorted(set(handoff_ports) ^ set(original_ports))[:5]}")
timed = 0
for port in sorted(set(handoff_ports) & set(original_ports)):
    for side in ("max", "min"):
        mine, theirs = handoff_ports[port][side], original_ports[port][side]
        if (mine == "none") != (theirs == "none"):
            misses.append(f"{port} {side}: {mine} against {theirs}")
        elif mine != "none":
            timed += 1
            difference = abs(float(mine) - float(theirs))
            largest = max(largest, difference)
            if difference > tolerance:
                misses.append(f"{port} {side}: {mine} against {theirs}")
verdict = "PASS" if not misses else "FAIL"
line = (f"{mode} {corner} setup {handoff_worst['worst setup']:.6f} original {original_worst['worst setup']:.6f} "
        f"hold {handoff_worst['worst hold']:.6f} original {original_worst['worst hold']:.6f} "
        f"sram_setup {handoff_worst['sram setup']:.6f} original {original_worst['sram setup']:.6f} "
        f"sram_hold {handoff_worst['sram hold']:.6f} original {original_worst['sram hold']:.6f} "
        f"port_paths {timed} largest_difference {largest:.6f} tolerance {tolerance} {verdict}")
for miss in misses[:10]:
    print(f"check_handoff_sdc: {miss}")
print(line)
if misses:
    sys.exit(1)
with open(result, "w") as channel:
    channel.write(line + "\n")
EOF

if [ "$status" -ne 0 ]; then
    rm -f "$result"
    echo "CHECK_HANDOFF_SDC FAIL: $mode at $corner"
    exit 1
fi
echo "CHECK_HANDOFF_SDC PASS: $mode at $corner"
