#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh    Checks of every landing
# -----------------------------------------------------------------------------

set -u -o pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
LOGS=$BUILD/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# Thread counts and priorities
# The machine has 15 cores, and CI is bound by them. A function run compiles
# three benches (plain, coverage and mutant), each mostly in one long compile
# on one core: at four lanes such a run took 4,290 core-seconds in 34
# minutes, most of it compiling. The four-lane function runs have the longest
# of these chains, so they run at normal priority, and every other lane runs
# at niceness 5 on the cores that they leave. Each function run has 5 jobs.
# The layout lanes run at the make files' TOOL_THREADS (4), which their
# results depend on, so it is never raised here.
FUNCTION_JOBS=${FUNCTION_JOBS:-5}

# =============================================================================
# Steps and lanes
# =============================================================================

# $1 name, rest the command. The output goes to the step's log, and its exit
# status and time to NAME.result beside it. The verdict line is printed when
# the step ends, and the log tails of failed steps after every lane has ended.
step() {
  local name=$1
  shift
  echo "$lane $name" >> "$LOGS/steps"
  local start=$SECONDS
  local status=0
  "$@" > "$LOGS/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  echo "$status $seconds" > "$LOGS/$name.result"
  if ((status == 0)); then
    printf 'PASS  %-22s %5d s\n' "$name" "$seconds"
  else
    lane_failures=$((lane_failures + 1))
    printf 'FAIL  %-22s %5d s  (%s)\n' "$name" "$seconds" "$LOGS/$name.log"
  fi
}

# A sign-off run passes with SIGNOFF PASS, OPEN or PARTIAL, which all exit 0;
# its report folder is kept for reading.
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" -j "$FUNCTION_JOBS" -D build="${level_build:-$BUILD}" --out "$BUILD/signoff/$name"
}

# $1 lane name, $2 its niceness, rest a function of steps, run in the
# background. A lane exits non-zero when one of its steps failed or when it
# did not finish.
lane_names=()
lane_pids=()
start_lane() {
  local name=$1
  local niceness=$2
  shift 2
  (
    renice -n "$niceness" -p "$BASHPID" > /dev/null
    lane=$name
    lane_failures=0
    "$@"
    ((lane_failures == 0))
  ) &
  lane_names+=("$name")
  lane_pids+=($!)
}

# Stop every lane on a cancel
trap 'trap - INT TERM; kill 0' INT TERM

# =============================================================================
# Project and model
# =============================================================================

# The benches of every lane read the patched sources, so these run first
lane=main
lane_failures=0
step lock                signoff lock
step eco_source          make BUILD="$BUILD" eco-src

# The model writes its cases under the build folder and compares them with
# the committed ones, so it runs beside the benches that read those. The
# top's bench runs from random start states follow, at both lane counts,
# about a minute each. They read the patched copy that the first steps made.
model_lane() {
  step model             make BUILD="$BUILD" model-check
  step random_start      make BUILD="$BUILD" ECO_SRC_READY=1 random-start
  step random_start_l4   make LANES=4 BUILD="$BUILD/l4" ECO_SRC_READY=1 random-start
}

# =============================================================================
# Function at every level
# =============================================================================

part_function() {
  signoff_step part_function signoff/lsdm_part.toml --only "$FUNCTION_CHECKS"
}

top_function() {
  signoff_step top_function signoff/lsdm_top.toml --only "$FUNCTION_CHECKS"
}

# The four-lane block checks its own levels, with the same bench and its own
# cases
part_l4_function() {
  level_build=$BUILD/l4 signoff_step part_l4_function signoff/lsdm_part_l4.toml --only "$FUNCTION_CHECKS"
}

top_l4_function() {
  level_build=$BUILD/l4 signoff_step top_l4_function signoff/lsdm_top_l4.toml --only "$FUNCTION_CHECKS"
}

start_lane top_l4 0 top_l4_function
start_lane part_l4 0 part_l4_function
start_lane top 5 top_function
start_lane part 5 part_function
start_lane model 5 model_lane

# =============================================================================
# Own benches and layout
# =============================================================================

# The partition is not routed here, so the top is built without its timing
# view. These steps run one after another in one lane, well within the time
# of the function runs. Two make calls in one build folder must never run at
# once, because each rewrites the content stamps of the stages that it
# depends on.
TOP_ALONE=PART_VIEW_SLOW=

build_lane() {
  # Own benches
  step fixed_latencies   make BUILD="$BUILD" latency

  # Partition through placement, with its checks
  step synthesis         make BUILD="$BUILD" $TOP_ALONE synth-part synth-top
  step global_place      make BUILD="$BUILD" $TOP_ALONE global-place-part
  step equivalence       make BUILD="$BUILD" $TOP_ALONE equiv-part
  step early_part        make BUILD="$BUILD" $TOP_ALONE early-part
  step early_top         make BUILD="$BUILD" $TOP_ALONE early-top
  step placement         make BUILD="$BUILD" $TOP_ALONE place-part place-top
  step floorplan_targets make BUILD="$BUILD" $TOP_ALONE check-floorplan
  step no_256x64         make BUILD="$BUILD" $TOP_ALONE check-256x64
}

start_lane build 5 build_lane

# The four-lane layout in a build folder of its own, so that it shares no
# content stamps with the lane above
L4="LANES=4 BUILD=$BUILD/l4"

build_l4_lane() {
  step latency_l4           make $L4 latency
  step synthesis_l4         make $L4 $TOP_ALONE synth-part synth-top
  step global_place_l4      make $L4 $TOP_ALONE global-place-part
  step early_part_l4        make $L4 $TOP_ALONE early-part
  step early_top_l4         make $L4 $TOP_ALONE early-top
  step placement_l4         make $L4 $TOP_ALONE place-part place-top
  step floorplan_targets_l4 make $L4 $TOP_ALONE check-floorplan
  step no_256x64_l4         make $L4 $TOP_ALONE check-256x64
}

start_lane build_l4 5 build_l4_lane

# =============================================================================
# Protocol assertions
# =============================================================================

# The planted faults and the bench runs with the assertions bound take about
# 14 minutes at each lane count, mostly one long compile, and share no stamps
# with the layout, so each lane count runs in a lane of its own on two cores.
# The four-lane one reads the patched copy that the first steps made.
assertion_lane() {
  step assertions        make BUILD="$BUILD" ASSERTION_JOBS=2 assertions
}

assertion_l4_lane() {
  step assertions_l4     make $L4 ECO_SRC_READY=1 ASSERTION_JOBS=2 assertions
}

start_lane assertions 5 assertion_lane
start_lane assertions_l4 5 assertion_l4_lane

# =============================================================================
# Verdict
# =============================================================================

# Every lane is waited for and its exit status kept
declare -A lane_status
for index in "${!lane_names[@]}"; do
  status=0
  wait "${lane_pids[$index]}" || status=$?
  lane_status[${lane_names[$index]}]=$status
done

# A step counts from its result file. One with no result did not finish, and
# a lane that failed with no failed step counts as a failure of its own.
passed=0
failed=0
failures=()
declare -A lane_failed
while read -r step_lane name; do
  if read -r status seconds 2> /dev/null < "$LOGS/$name.result"; then
    if ((status == 0)); then
      passed=$((passed + 1))
      continue
    fi
  else
    printf 'FAIL  %-22s        did not finish  (%s)\n' "$name" "$LOGS/$name.log"
  fi
  failed=$((failed + 1))
  failures+=("$name")
  lane_failed[$step_lane]=1
done < "$LOGS/steps"

for name in "${lane_names[@]}"; do
  if ((lane_status[$name] != 0)) && [ -z "${lane_failed[$name]:-}" ]; then
    printf 'FAIL  lane %-17s        exit %d with no failed step\n' "$name" "${lane_status[$name]}"
    failed=$((failed + 1))
    failures+=("lane_$name")
  fi
done

for name in "${failures[@]}"; do
  if [ -f "$LOGS/$name.log" ]; then
    echo "---- $name: $LOGS/$name.log"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
done

if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
