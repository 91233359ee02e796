#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

cd "$(dirname "$0")/.."
netlist=${1:-${SCAN_NETLIST:-build/flow/results/sky130hd/pignut_tde/base/6_final.v}}
chains=${2:-${SCAN_CHAINS:-build/flow/reports/sky130hd/pignut_tde/base/scan_chains.txt}}
build_dir=${BUILD_DIR:-build/scan_shift}
time_limit=${SCAN_SHIFT_TIMEOUT:-1800}
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# check the tools, netlist, report and cell models
for tool in iverilog vvp awk timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "scan_shift: $tool not found"
        exit 1
    fi
done
for file in "$netlist" "$chains" "$cells/sky130_fd_sc_hd.v" "$cells/primitives.v"; do
    if [ ! -s "$file" ]; then
        echo "scan_shift: $file not found"
        exit 1
    fi
done
mkdir -p "$build_dir"

# write the chain tables
# Report lines are "chain position instance domain", after one "summary chain length lockups ..." line
# a chain. The database escapes brackets in instance names, and the netlist writes the same name as
# an escaped identifier without them.
echo "scan_shift: reading $chains"
if ! awk -v out="$build_dir/scan_chains.svh" '
    BEGIN {
        total = 0
    }
    $1 == "summary" && NF >= 4 {
        summary[$2] = $3
        next
    }
    /^#/ || NF == 0 {
        next
    }
    NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ {
        print "scan_shift: unreadable report line " NR ": " $0
        bad = 1
        next
    }
    {
        chain = $1 + 0
        if (!(chain in count)) {
            start[chain] = total
            count[chain] = 0
            flops[chain] = 0
        }
        if ($2 + 0 != count[chain]) {
            print "scan_shift: chain " chain " position " $2 " is out of order"
            bad = 1
        }
        name = $3
        gsub(/\\/, "", name)
        element_name[total] = name
        lockup[total] = ($4 == "lockup")
        if ($4 != "lockup") {
            flops[chain]++
        }
        count[chain]++
        total++
    }
    END {
        chain_count = 0
        for (chain in count) {
            chain_count++
        }
        if (chain_count != 8) {
            print "scan_shift: the report has " chain_count " chains, not 8"
            bad = 1
        }
        longest = 0
        for (chain = 0; chain < chain_count; chain++) {
            if (!(chain in count)) {
                print "scan_shift: chain " chain " is missing"
                bad = 1
                continue
            }
            if (!(chain in summary) || summary[chain] != flops[chain]) {
                print "scan_shift: chain " chain " lists " flops[chain] " flops, its summary " summary[chain]
                bad = 1
            }
            if (flops[chain] > longest) {
                longest = flops[chain]
            }
        }
        if (bad) {
            exit 1
        }
        print "localparam int CHAINS = " chain_count ";" > out
        print "localparam int ELEMENTS = " total ";" > out
        print "localparam int MAX_LENGTH = " longest ";" > out
        print "int chain_start [CHAINS];" > out
        print "int chain_elements [CHAINS];" > out
        print "int chain_length [CHAINS];" > out
        print "bit element_lockup [ELEMENTS];" > out
        print "string element_name [ELEMENTS];" > out
        print "wire [ELEMENTS-1:0] element_q;" > out
        print "initial begin" > out
        for (chain = 0; chain < chain_count; chain++) {
            print "    chain_start[" chain "] = " start[chain] ";" > out
            print "    chain_elements[" chain "] = " count[chain] ";" > out
            print "    chain_length[" chain "] = " flops[chain] ";" > out
        }
        for (element = 0; element < total; element++) {
            print "    element_name[" element "] = \"" element_name[element] "\";" > out
            if (lockup[element]) {
                print "    element_lockup[" element "] = 1;" > out
            }
        }
        print "end" > out
        for (element = 0; element < total; element++) {
            print "assign element_q[" element "] = dut.\\" element_name[element] " .Q;" > out
        }
        printf "scan_shift: %d chains, %d elements, longest %d flops\n", chain_count, total, longest
    }' "$chains"; then
    echo "scan_shift: chain report rejected"
    exit 1
fi

# compile
# Flops and latches get a unit delay on Q. With none, a flop behind a clock gate or a deeper branch of
# the clock tree sees its neighbour's new Q in the same time step and skips a bit, which the chip doesn't.
echo "scan_shift: compiling $netlist with the sky130_fd_sc_hd models"
if ! iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -I "$build_dir" -s scan_shift_tb -o "$build_dir/scan_shift.vvp" \
        tb/scan_shift_tb.sv "$netlist" sim/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
        > "$build_dir/compile.log" 2>&1; then
    grep -v 'timescale' "$build_dir/compile.log" | head -40 || true
    echo "scan_shift: compile failed"
    exit 1
fi

# run
echo "scan_shift: running, at most $time_limit s"
status=0
timeout "$time_limit" vvp -n "$build_dir/scan_shift.vvp" 2>&1 | tee "$build_dir/run.log" || status=$?
if [ "$status" -eq 124 ]; then
    echo "scan_shift: simulation ran past $time_limit s"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "scan_shift: simulator exited with status $status"
    exit 1
fi
passed=$(grep -c '^scan_shift: chain [0-9]* PASS' "$build_dir/run.log" || true)
if grep -q 'FAIL' "$build_dir/run.log" || ! grep -q '^SCAN_SHIFT PASS' "$build_dir/run.log" || [ "$passed" -ne 8 ]; then
    echo "scan_shift: failed"
    exit 1
fi
echo "scan_shift: passed"
