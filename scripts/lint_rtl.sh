#!/bin/bash
# Lints the RTL of design.json, every warning on, against the kit's cell and SRAM models
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${models[@]}"; do
    if [ ! -f "$model" ]; then
        echo "missing kit model $model"
        exit 1
    fi
done

top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# The planned correlator length and both ends of its allowed range
status=0
for terms in 64 40 80; do
    if verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL --top-module "$top" \
        -GCORRELATOR_TERMS="$terms" scripts/lint_rtl.vlt "${files[@]}" "${models[@]}"; then
        echo "lint clean, $terms correlator terms"
    else
        echo "lint failed, $terms correlator terms"
        status=1
    fi
done
exit $status
