#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh    Checks of every landing
# -----------------------------------------------------------------------------

set -u -o pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
LOGS=$BUILD/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# $1 name, rest the command; output goes to the step's log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-22s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-22s %5d s  (%s)\n' "$name" $((SECONDS - start)) "$LOGS/$name.log"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes with SIGNOFF PASS, OPEN or PARTIAL, which all exit 0;
# its report folder is kept for reading.
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" -j 4 -D build="$BUILD" --out "$BUILD/signoff/$name"
}

cases_unchanged() {
  git diff --exit-code --stat -- tests/cases
}

# Project and model
step lock                signoff lock
step model               make BUILD="$BUILD" model
step cases_current       cases_unchanged

# Function at both levels
signoff_step part_function signoff/lsdm_part.toml --only "$FUNCTION_CHECKS"
signoff_step top_function  signoff/lsdm_top.toml  --only "$FUNCTION_CHECKS"

step fixed_latencies     make BUILD="$BUILD" latency
step assertions          make BUILD="$BUILD" assertions

# Partition through placement, with its checks. The partition is not routed
# here, so the top is built without its timing view.
TOP_ALONE=PART_VIEW_SLOW=
step synthesis           make BUILD="$BUILD" $TOP_ALONE synth-part synth-top
step global_place        make BUILD="$BUILD" $TOP_ALONE global-place-part
step equivalence         make BUILD="$BUILD" $TOP_ALONE equiv-part
step early_part          make BUILD="$BUILD" $TOP_ALONE early-part
step early_top           make BUILD="$BUILD" $TOP_ALONE early-top
step placement           make BUILD="$BUILD" $TOP_ALONE place-part place-top
step floorplan_targets   make BUILD="$BUILD" $TOP_ALONE check-floorplan
step no_256x64           make BUILD="$BUILD" $TOP_ALONE check-256x64

if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
