#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_simulator.sh    Bench runs with the assertions in the simulator
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

# Options: --design names the design file, --eco-src the folder of the
# patched copy that it names build/eco/src
design=
eco_src=
positional=()
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=${2:-}; shift ;;
    --eco-src) eco_src=${2:-}; shift ;;
    *) positional+=("$1") ;;
  esac
  shift
done
if [ ${#positional[@]} -eq 0 ] || [ ${#positional[@]} -gt 2 ]; then
  echo "usage: run_simulator.sh WORK [PATTERN] [--design FILE] [--eco-src DIR]"
  exit 2
fi
work=${positional[0]}
pattern=${positional[1]:-}
faults=$(dirname "$work")/faults
mkdir -p "$work/logs"

if [ -z "${SIMULATOR:-}" ]; then
  echo "run_simulator: SIMULATOR is not set"
  exit 2
fi

# Runs, one plusargs line each, as in the design files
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

bench=tb
bound=tests/assertions/bound
defines=()
cases=()
clean=rtl

# The design's RTL, bench, define, case root and runs
if [ -n "$design" ]; then
  # A path of the patched copy moves to --eco-src. The defines are the
  # bench's, else the design's, else none.
  design_list() {
    python3 -c 'import functools, json, sys; \
design = json.load(open(sys.argv[1])); \
value = design["bench"].get("defines") or design.get("defines") or [] if sys.argv[3:] == ["defines"] \
  else functools.reduce(lambda node, key: node[key], sys.argv[3:], design); \
moved = lambda name: sys.argv[2] + name[len("build/eco/src"):] if sys.argv[2] and name.startswith("build/eco/src/") else name; \
print("\n".join(map(moved, value)) if isinstance(value, list) else value)' "$design" "$eco_src" "$@"
  }
  if ! files=$(design_list files) || ! bench_files=$(design_list bench files) \
     || ! define_list=$(design_list defines) || ! case_list=$(design_list bench data) \
     || ! run_list=$(design_list bench plusargs); then
    echo "run_simulator: cannot read $design"
    exit 2
  fi
  bench=$(dirname "$(grep -m 1 '/lsdm_tb\.sv$' <<< "$bench_files")")
  mapfile -t defines < <(sed -n 's/^./+define+&/p' <<< "$define_list")
  case_root=$(head -n 1 <<< "$case_list")
  cases=("+cases=$case_root")
  mapfile -t runs <<< "$run_list"

  # A flat copy of the clean RTL, laid out as the planted one
  clean=$work/rtl
  rm -rf "$clean"
  mkdir -p "$clean"
  cp -r rtl/macros "$clean/"
  while read -r file; do
    cp "$file" "$clean/" || exit 2
  done <<< "$files"
fi
for path in "$bench/lsdm_tb.sv" "$bench/assertions" "${case_root:-tests/cases}"; do
  if [ ! -e "$path" ]; then
    echo "run_simulator: missing $path"
    exit 2
  fi
done
if ! ls "$bound"/*.sv > /dev/null 2>&1; then
  echo "run_simulator: no assertion file in $bound"
  exit 2
fi

# The bench's own SRAM models stand in for those of rtl/macros
rtl_sources() {
  local folder=$1
  [ ${#defines[@]} -gt 0 ] && printf "%s\n" "${defines[@]}"
  echo "$folder/lsdm_pkg.sv"
  echo "$bench/lsdm_fault_pkg.sv"
  for file in "$folder"/*.sv "$folder"/macros/*.sv; do
    [ "$file" = "$folder/lsdm_pkg.sv" ] && continue
    [ -f "$bench/models/$(basename "$file")" ] && continue
    echo "$file"
  done
  ls "$bench"/models/*.sv "$bench"/cells/*.sv "$bench/lsdm_tb.sv" "$bench"/assertions/*.sv "$bound"/*.sv
}

# $1 log name, $2 plusargs, rest the sources
simulate() {
  local name=$1 plusargs=$2
  shift 2
  local start=$SECONDS
  # shellcheck disable=SC2086
  timeout 900 $SIMULATOR "$@" $plusargs +period_ns=0.941 > "$work/logs/$name.log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
}

# Bad cases: planted faults of the fault run, which the simulator must stop
# on their own assertions, one of the bench's and one of tests/assertions/bound
if [ ! -f "$faults/lsdm_faults.sv" ]; then
  echo "run_simulator: no planted copy in $faults, run the fault run first"
  exit 2
fi
mapfile -t sources < <(rtl_sources "$faults/rtl")
for bad_fault in lookup_latency control_hold_before_request; do
  bad_number=$(python3 -c 'import sys; sys.path.insert(0, "tests/assertions"); import run_faults; \
    print([fault.assertion for fault in run_faults.FAULTS].index(sys.argv[1]))' "$bad_fault")
  simulate "fault_$bad_fault" "+fault=$bad_number +test=basic +seed=1 ${cases[*]}" \
    "$faults/lsdm_faults.sv" "${sources[@]}"
  first=$(grep -o -m 1 "ASSERTION [a-z_]*" "$work/logs/fault_$bad_fault.log" | cut -d' ' -f2)
  if [ $status -eq 0 ] || [ "$first" != "$bad_fault" ]; then
    tail -n 20 "$work/logs/fault_$bad_fault.log"
    echo "run_simulator: the planted fault of $bad_fault was not caught by it (exit $status, first ${first:-none})"
    exit 1
  fi
  printf "%-7s %-30s %5d s  planted fault, exit %d\n" CAUGHT "$bad_fault" "$seconds" "$status"
done

# Clean RTL
mapfile -t sources < <(rtl_sources "$clean")
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  if [ -n "$pattern" ] && [[ "$plusargs" != *"$pattern"* ]]; then
    continue
  fi
  name=$(echo "${plusargs#+}" | sed 's/ +cases=[^ ]*//; s/ +/,/g')
  simulate "$name" "$plusargs" "${sources[@]}"
  log=$work/logs/$name.log
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q -e "BENCH FAIL" -e "ASSERTION " "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-7s %-30s %5d s  %s\n" "$verdict" "$name" "$seconds" \
    "$(grep -h -m 1 -e "BENCH FAIL" -e "ASSERTION " "$log" | head -n 1)"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
