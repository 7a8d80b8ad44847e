#!/bin/bash
# Builds the register_port testbench with Verilator and runs it at several clock ratios
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit/register_port
mkdir -p "$work"
sources=(
    "$root/tests/unit/register_port_tb.sv"
    "$root/rtl/synchronizer.sv"
    "$root/rtl/reset_synchronizer.sv"
    "$root/rtl/register_port.sv"
)

# clock periods in ns and seeds: nominal, a slow core, a fast front end
runs=(
    "+clk_period=8.695 +reg_period=25.0 +seed=1"
    "+clk_period=8.695 +reg_period=25.0 +reg_phase=11.9 +seed=2"
    "+clk_period=61.3 +reg_period=25.0 +seed=3"
    "+clk_period=8.695 +reg_period=3.1 +seed=4"
)

status=0
for terms in 40 64 80; do
    build=$work/terms_$terms
    verilator --binary --timing -j 2 -Wno-fatal -Wno-ZERODLY -Wno-SYMRSVDWORD \
        --top-module register_port_tb -GCORRELATOR_TERMS=$terms -Mdir "$build" \
        "${sources[@]}" > "$build.build.log" 2>&1
    for plusargs in "${runs[@]}"; do
        if [ "$terms" != 40 ] && [ "$plusargs" != "${runs[0]}" ]; then
            continue
        fi
        log=$build/run_$(echo "$plusargs" | tr -d '+' | tr ' =' '_,').log
        # shellcheck disable=SC2086
        "$build/Vregister_port_tb" $plusargs > "$log" 2>&1 || true
        result=$(grep -E "^register_port (PASS|FAIL)" "$log" | tail -1 || true)
        echo "terms $terms $plusargs: ${result:-no result}"
        if [ "$result" != "register_port PASS" ]; then
            status=1
        fi
    done
done
exit $status
