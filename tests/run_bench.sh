#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-design.json}
seed=${SEED:-1}
jobs=${BENCH_JOBS:-4}
out=build/bench
[[ "$design" == design.json ]] || out=build/bench/$(basename "$design" .json)
[[ -f "$design" || "$design" == design.json ]] || { echo "no design file $design"; exit 1; }
runs=$out/runs
[[ "$seed" == 1 ]] || runs=$out/runs_seed$seed
mkdir -p "$runs"
period_ns=1.176
bench_files=(model/dqs_ref_model.sv tb/dqs_tb_pkg.sv tb/dqs_qm_model.sv tb/dqs_egress_model.sv
             tb/dqs_fifo_follower.sv tb/dqs_checker.sv tb/dqs_axi_master.sv tb/dqs_tb.sv)
plusargs=("+test=workload" "+test=latency" "+test=fairness" "+test=packet" "+test=events" "+test=order"
          "+test=pause" "+test=core_reset" "+test=axi_reset" "+test=registers" "+test=drr" "+test=egress")

# FILE LISTS
if [[ -f "$design" ]]; then
  mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
  mapfile -t listed_bench < <(python3 -c '
import json, sys
bench = json.load(open(sys.argv[1])).get("bench") or {}
[print(f) for f in bench.get("files") or []]' "$design")
  mapfile -t listed_plusargs < <(python3 -c '
import json, sys
bench = json.load(open(sys.argv[1])).get("bench") or {}
[print(p) for p in bench.get("plusargs") or []]' "$design")
  period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
  (( ${#listed_bench[@]} )) && bench_files=("${listed_bench[@]}")
  (( ${#listed_plusargs[@]} )) && plusargs=("${listed_plusargs[@]}")
else
  rtl_files=($(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv | grep -v '_pkg\.sv$'))
fi
for macro in model/macros/*.v; do
  [[ " ${rtl_files[*]} " == *" $macro "* ]] || rtl_files+=("$macro")
done

# BUILD
verilator --binary --timing -j "$jobs" -Wno-fatal --timescale 1ns/1ps --top-module dqs_tb \
  -Mdir "$out/obj" -o dqs_tb "${rtl_files[@]}" "${bench_files[@]}" > "$out/build.log" 2>&1 || {
  grep -m 20 -E '%Error' "$out/build.log" || tail -20 "$out/build.log"
  echo "bench build failed"
  echo "0 passed, ${#plusargs[@]} failed"
  exit 1
}

# RUNS
passed=0
failed=0
for entry in "${plusargs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$runs/$name.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/dqs_tb" $entry "+period_ns=$period_ns" "+seed=$seed" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -1 || true)
  echo "== $name ($(printf '%.1f' "$seconds") s, exit $status)"
  grep -E '^BENCH FAIL' "$log" | head -4 || true
  grep -E '^FIGURE' "$log" || true
  grep -v -E '^(- |FIGURE |BENCH FAIL)' "$log" | tail -2 || true
  if [[ $status -eq 0 && "$verdict" == "BENCH PASS" ]] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
