#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_latency.sh    Build and run the fixed-latency check
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb/latency
cd "$root" || exit 1

# Sources
if [ -f rtl/files.f ]; then
  sources=(-f rtl/files.f)
  if ! grep -q "tb/cells" rtl/files.f; then
    sources+=(tb/cells/*.sv)
  fi
else
  sources=(rtl/lsdm_pkg.sv)
  for file in rtl/*.sv rtl/macros/*.sv tb/cells/*.sv; do
    [ "$file" = rtl/lsdm_pkg.sv ] || sources+=("$file")
  done
fi
sources+=(tests/latency/lsdm_latency_tb.sv)

# Build
mkdir -p "$build"
if [ "${1:-}" != "--no-build" ]; then
  echo "building the latency bench in $build"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
       -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
       --top-module lsdm_latency_tb -Mdir "$build/obj" -o lsdm_latency_tb \
       "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "build failed"
    exit 1
  fi
fi

# One run with the specified latencies, which must pass, and one with each
# latency off by one, which must fail
status=0
run() {
  local name=$1
  local want=$2
  shift 2
  "$build/obj/lsdm_latency_tb" "$@" > "$build/$name.log" 2>&1
  local verdict=FAIL
  if grep -q "^BENCH PASS" "$build/$name.log" && ! grep -qE "BENCH FAIL|%Error" "$build/$name.log"; then
    verdict=PASS
  fi
  printf "%-14s %s (wanted %s)  %s\n" "$name" "$verdict" "$want" "$(grep -m1 -E "BENCH FAIL|%Error" "$build/$name.log")"
  grep -E "^(lookup|swap) latency" "$build/$name.log"
  [ "$verdict" = "$want" ] || status=1
}

run specified PASS
run lookup_off FAIL +expect_lookup=5
run swap_off FAIL +expect_swap=7
exit $status
