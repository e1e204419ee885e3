#!/usr/bin/env bash
# Builds the top-level testbench, the entry bench and the latency testbench in
# Verilator and runs every bench run of the design description, then the other
# two. Exits non-zero on a failure.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/bench}
jobs=${JOBS:-4}
period=0.943
mkdir -p "$build"

# Design files and bench runs, as the sign-off reads them
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/aare_bin.json"))["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/aare_bin.json"))["bench"]["plusargs"]))')
models=(rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v tb/icg_cell.sv)

# Warnings stop nothing, as in the sign-off build
compile() {
  local top=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-INITIALDLY -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module "$top" -Mdir "$build/$top" "${models[@]}" "${rtl[@]}" "$@" > "$build/$top.build.log" 2>&1
}

status=0
if ! compile aare_bin_tb tb/aare_ref_pkg.sv tb/aare_bin_tb.sv; then
  echo "FAIL build of aare_bin_tb, see $build/aare_bin_tb.build.log"
  exit 1
fi
if ! compile aare_entry_tb tb/aare_ref_pkg.sv tb/aare_entry_tb.sv; then
  echo "FAIL build of aare_entry_tb, see $build/aare_entry_tb.build.log"
  exit 1
fi
if ! compile aare_bin_latency_tb tb/aare_ref_pkg.sv tb/aare_bin_latency_tb.sv; then
  echo "FAIL build of aare_bin_latency_tb, see $build/aare_bin_latency_tb.build.log"
  exit 1
fi

# A run passes when its last line is BENCH PASS and nothing failed
check() {
  local name=$1 log=$2 code=$3
  local last
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "pass $name $(grep -o 'cpu [0-9.]* s' "$log")"
  else
    echo "FAIL $name, see $log"
    grep -m 3 -e 'ERROR' -e 'BENCH FAIL' "$log"
    status=1
  fi
}

for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  # shellcheck disable=SC2086
  timeout 600 "$build/aare_bin_tb/Vaare_bin_tb" +verilator+seed+1 $run +period_ns=$period > "$log" 2>&1
  check "$name" "$log" $?
  grep '^FIGURE ' "$log"
done

log="$build/run.entry_steps.log"
timeout 600 "$build/aare_entry_tb/Vaare_entry_tb" +verilator+seed+1 +test=entry_steps +period_ns=$period > "$log" 2>&1
check entry_steps "$log" $?

log="$build/run.latency.log"
timeout 600 "$build/aare_bin_latency_tb/Vaare_bin_latency_tb" +verilator+seed+1 +period_ns=$period > "$log" 2>&1
check latency "$log" $?
grep '^FIGURE ' "$log"

exit $status
