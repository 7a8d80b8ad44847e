#!/usr/bin/env bash
# Top-level testbench runs in Verilator, or in the team's simulator with --simulator
# usage: scripts/run_bench.sh [--simulator] [+test=NAME ...], by default the runs of design.json
set -euo pipefail
cd "$(dirname "$0")/.."

simulator=0
if [ "${1:-}" = "--simulator" ]; then
    simulator=1
    shift
fi

out=build/bench
mkdir -p "$out/logs"

# sources and runs from the design description
read_design() {
    python3 - "$@" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
what = sys.argv[1]
if what == "files":
    for name in design["files"] + bench["files"]:
        print(name)
elif what == "top":
    print(bench["top"])
elif what == "period":
    print(design["clocks"][0]["period_ns"])
elif what == "runs":
    for plusargs in bench["plusargs"]:
        print(plusargs)
EOF
}

top=$(read_design top)
period=$(read_design period)
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(read_design runs)
fi

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for model in "${models[@]}"; do
    test -f "$model" || { echo "missing kit model $model"; exit 1; }
done

# file list, with the SRAM model in its functional form
files=$out/files.f
{
    echo "+define+FUNCTIONAL"
    read_design files
    printf '%s\n' "${models[@]}"
} > "$files"

# build
if [ $simulator -eq 0 ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
        --top-module "$top" -Mdir "$out/verilator" -f "$files" > "$out/logs/build.log" 2>&1 \
        || { tail -30 "$out/logs/build.log"; exit 1; }
fi

# runs
status=0
total_start=$(date +%s.%N)
printf '%-28s %-6s %8s\n' run result seconds
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$out/logs/$(echo "$name" | tr '=,' '_-').log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    if [ $simulator -eq 0 ]; then
        "$out/verilator/V$top" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
    else
        make -s -f tools/bench.mk bench-sim FILES="$files" TOP="$top" \
            ARGS="$plusargs +period_ns=$period" > "$log" 2>&1 || true
    fi
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # The simulator's own report lines start with "- " and follow the bench's last line.
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1 || true)
    if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|\$error|Assertion failed' "$log"; then
        result=pass
    else
        result=FAIL
        status=1
    fi
    printf '%-28s %-6s %8.2f\n' "$name" "$result" "$seconds"
    grep -E '^FIGURE|^BENCH FAIL' "$log" | sed 's/^/    /' || true
done
printf '%-28s %-6s %8.2f\n' total "" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
