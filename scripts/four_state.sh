#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

cd "$(dirname "$0")/.."
rtl_dir=${RTL_DIR:-rtl}
build_dir=${BUILD_DIR:-build/four_state}
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# check the tools and cell models
for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "four_state: $tool not found"
        exit 1
    fi
done
if [ ! -f "$cells/sky130_fd_sc_hd.v" ] || [ ! -f "$cells/primitives.v" ]; then
    echo "four_state: sky130_fd_sc_hd Verilog models not found under PDK_ROOT"
    exit 1
fi
mkdir -p "$build_dir"

# compile
# The cell library goes last because it sets default_nettype none. Icarus skips the concurrent
# assertions in the RTL, which it does not support.
echo "four_state: compiling $rtl_dir with the sky130_fd_sc_hd models"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= -s four_state_tb -o "$build_dir/four_state.vvp" \
        tb/four_state_tb.sv "$rtl_dir"/*.sv sim/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
        > "$build_dir/compile.log" 2>&1; then
    grep -v 'timescale' "$build_dir/compile.log" || true
    echo "four_state: compile failed"
    exit 1
fi

# run
echo "four_state: running"
status=0
timeout 600 vvp -n "$build_dir/four_state.vvp" 2>&1 | tee "$build_dir/run.log" || status=$?
if [ "$status" -ne 0 ]; then
    echo "four_state: simulator exited with status $status"
    exit 1
fi
if grep -q 'FAIL' "$build_dir/run.log" || ! grep -q '^FOUR_STATE PASS' "$build_dir/run.log"; then
    echo "four_state: failed"
    exit 1
fi
echo "four_state: passed"
