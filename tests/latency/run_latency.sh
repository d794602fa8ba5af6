#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_latency.sh    Build and run the fixed-latency check
# ----------------------------------------------------------------------------

set -u

# Options: --no-build reuses the last build, --lanes 4 runs the four-lane
# derivative (the define LSDM_LANES=4, the l4 cases and the model's latencies
# at four lanes), and --build DIR puts the build elsewhere. At three lanes the
# runs are those of release 1.x.
build_first=1
lanes=${LSDM_LANES:-3}
build=
while [ $# -gt 0 ]; do
  case $1 in
    --no-build) build_first=0 ;;
    --lanes) lanes=$2; shift ;;
    --build) build=$2; shift ;;
    *) echo "run_latency.sh: unknown option $1"; exit 2 ;;
  esac
  shift
done

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

case $lanes in
  3)
    build=${build:-$root/build/tb/latency}
    defines=()
    case_args=()
    ;;
  4)
    build=${build:-$root/build/l4/tb/latency}
    defines=(+define+LSDM_LANES=4)
    case_args=(+cases=tests/cases/l4)
    ;;
  *) echo "run_latency.sh: LANES is 3 or 4, not $lanes"; exit 2 ;;
esac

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
if [ $build_first -eq 1 ]; then
  echo "building the latency bench in $build"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
       -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
       --top-module lsdm_latency_tb -Mdir "$build/obj" -o lsdm_latency_tb \
       "${defines[@]}" "${sources[@]}" > "$build/build.log" 2>&1; then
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
  "$build/obj/lsdm_latency_tb" "${case_args[@]}" "$@" > "$build/$name.log" 2>&1
  local verdict=FAIL
  if grep -q "^BENCH PASS" "$build/$name.log" && ! grep -qE "BENCH FAIL|%Error" "$build/$name.log"; then
    verdict=PASS
  fi
  printf "%-14s %s (wanted %s)  %s\n" "$name" "$verdict" "$want" "$(grep -m1 -E "BENCH FAIL|%Error" "$build/$name.log")"
  grep -E "^(lookup|swap) latency" "$build/$name.log"
  [ "$verdict" = "$want" ] || status=1
}

if [ "$lanes" = 3 ]; then
  run specified PASS
  run lookup_off FAIL +expect_lookup=5
  run swap_off FAIL +expect_swap=7
else
  # The model's latencies at this lane count
  read -r lookup swap < <(python3 -c "import sys; sys.dont_write_bytecode = True; sys.path.insert(0, 'model'); \
import lsdm_model as m; m.set_lanes($lanes); print(m.LOOKUP_LATENCY, m.SWAP_TO_OUTPUT_LATENCY)")
  if [ -z "${swap:-}" ]; then
    echo "run_latency.sh: cannot read the model's latencies"
    exit 1
  fi
  echo "model at $lanes lanes: lookup $lookup, swap to first beat $swap"
  run specified PASS +expect_lookup="$lookup" +expect_swap="$swap"
  run lookup_off FAIL +expect_lookup=$((lookup + 1)) +expect_swap="$swap"
  run swap_off FAIL +expect_lookup="$lookup" +expect_swap=$((swap + 1))
fi
exit $status
