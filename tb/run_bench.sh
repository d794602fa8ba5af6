#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh    Build and run the top-level testbench
# ----------------------------------------------------------------------------

set -u

# Options: --no-build reuses the last build, and a pattern picks runs
build_first=1
pattern=
for argument in "$@"; do
  case $argument in
    --no-build) build_first=0 ;;
    *) pattern=$argument ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

# BENCH_BUILD puts the build and its logs in a folder of their own
build=${BENCH_BUILD:-$root/build/tb}

# Runs, one plusargs line each
runs=(
  "+test=basic +seed=1"
  "+test=basic +seed=7"
  "+test=workload"
  "+test=stalls +seed=3"
  "+test=modeswitch +seed=4"
  "+test=resets +seed=5"
  "+test=resets +seed=6 +rounds=3"
  "+test=registers +seed=11"
  "+test=backpressure +seed=12"
  "+test=reset_window +seed=13"
  "+test=parity +seed=14"
)

# Sources. The bench's own model of the 256x32 SRAM takes the place of the
# one in rtl/macros, since it carries the table bit flip.
bench_models=(tb/models/*.sv)
if [ -f rtl/files.f ]; then
  sources=(-f rtl/files.f)
  if ! grep -q "tb/cells" rtl/files.f; then
    sources+=(tb/cells/*.sv)
  fi
else
  sources=(rtl/lsdm_pkg.sv tb/lsdm_fault_pkg.sv)
  for file in rtl/*.sv rtl/macros/*.sv tb/cells/*.sv; do
    [ "$file" = rtl/lsdm_pkg.sv ] && continue
    [ -f "tb/models/$(basename "$file")" ] && continue
    sources+=("$file")
  done
fi
sources+=("${bench_models[@]}" tb/lsdm_tb.sv)

# Protocol assertions, bound to RTL modules
sources+=(tb/assertions/*.sv)

# Build. The options follow the sign-off build, so that run times compare.
mkdir -p "$build/logs"
if [ $build_first -eq 1 ]; then
  echo "building the bench in $build"
  if ! verilator --binary --timing -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps \
       -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
       --x-initial unique --x-assign unique \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
       --top-module lsdm_tb -Mdir "$build/obj" -o lsdm_tb \
       "${sources[@]}" > "$build/logs/build.log" 2>&1; then
    tail -30 "$build/logs/build.log"
    echo "build failed"
    exit 1
  fi
fi

# Runs
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  if [ -n "$pattern" ] && [[ "$plusargs" != *"$pattern"* ]]; then
    continue
  fi
  name=$(echo "${plusargs#+}" | sed 's/ +/,/g')
  log=$build/logs/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/lsdm_tb" +verilator+seed+1 $plusargs +period_ns=0.941 > "$log" 2> "$log.stderr"
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The verdict is the last line before Verilator's own closing lines
  last=$(sed -n '/^- .*Verilog \$finish/q;/^- S i m u l a t i o n/q;p' "$log" \
         | grep -v -e '^FIGURE ' -e '^[[:space:]]*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log" \
     && ! grep -qE "%Error|%Fatal|readmem file not found" "$log" "$log.stderr"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-4s  %-28s  %6.1f s  %s\n" "$verdict" "$name" "$seconds" "$(grep -h -m1 -E "BENCH FAIL|%Error" "$log" "$log.stderr" | head -1)"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "runs took %.1f s together\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
