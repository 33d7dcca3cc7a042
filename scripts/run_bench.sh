#!/usr/bin/env bash
# usage: scripts/run_bench.sh [RUN...]
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_DIR:-build/bench}
rtl=${BENCH_RTL:-rtl}
testbench=${BENCH_TB:-tb/mussel_tb.sv}
period_ns=0.941
runs=("$@")
if [[ ${#runs[@]} -eq 0 ]]; then
    runs=(workload workload4 converge fail mixed backpressure reset_core reset_fabric config framing fallback_order drain_phase
          ro_write)
fi

# reset_core starts every register at 1, as design.json gives it, so the reset synchronizers
# read as released until the first edge
declare -A start_state=([reset_core]=+verilator+rand+reset+1)

# sources in compile order
# the gating monitors bind into the design, which the sign-off bench may not do, so only this
# script adds them
core=()
for file in "$rtl"/core/*.sv; do
    [[ $file == "$rtl"/core/mussel_code_pkg.sv ]] || core+=("$file")
done
sources=("$rtl"/common/*.sv "$rtl"/core/mussel_code_pkg.sv "${core[@]}" "$rtl"/top/*.sv macros/*.v macros/cells/*.v
         tb/gating/gating_bind.sv "$testbench")

# build
mkdir -p "$build"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
        --top-module mussel_tb -Mdir "$build/obj" -o mussel_tb "${sources[@]}" > "$build/build.log" 2>&1; then
    grep -E '^%Error' "$build/build.log" | head -20 || tail -20 "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
fi

# runs
failures=0
total=0
printf '%-16s %-6s %8s  %s\n' run result seconds figures
for run in "${runs[@]}"; do
    log="$build/$run.log"
    start=$(date +%s%N)
    status=0
    "$build/obj/mussel_tb" "+test=$run" ${start_state[$run]:-} "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
    elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
    total=$(( total + elapsed ))

    # the simulator's own closing lines start with a dash
    last=$(grep -v '^- ' "$log" | tail -n 1 || true)
    result=FAIL
    if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
        result=PASS
    else
        failures=$(( failures + 1 ))
    fi
    figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | paste -sd ',' - || true)
    printf '%-16s %-6s %8.2f  %s\n' "$run" "$result" "$(awk -v m="$elapsed" 'BEGIN { print m / 1000 }')" "$figures"
    if [[ $result == FAIL ]]; then
        grep -E '^ERROR|BENCH FAIL|%Error' "$log" | head -5 | sed 's/^/    /'
    fi
done
printf '%d of %d runs passed in %.1f s\n' $(( ${#runs[@]} - failures )) ${#runs[@]} "$(awk -v m="$total" 'BEGIN { print m / 1000 }')"
[[ $failures -eq 0 ]]
