#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flat_timing.sh    Flat timing sessions by mode and corner, with verdict
# -----------------------------------------------------------------------------

set -u -o pipefail

usage() {
  echo "usage: $0 --top-netlist V --top-spef SPEF --part-netlist V --part-spef SPEF"
  echo "         --mode NAME=SDC... --corner NAME... --out DIR [--estimate-top-from ODB]"
}

# Exit 2 where a session cannot run or is not clean, 1 on a negative slack
cannot_run() {
  echo "flat timing: $*" >&2
  exit 2
}

top_netlist=""
top_spef=""
part_netlist=""
part_spef=""
out_dir=""
estimate_db=""
modes=()
corners=()

while [ $# -gt 0 ]; do
  case "$1" in
    --top-netlist)       top_netlist=$2; shift 2 ;;
    --top-spef)          top_spef=$2; shift 2 ;;
    --part-netlist)      part_netlist=$2; shift 2 ;;
    --part-spef)         part_spef=$2; shift 2 ;;
    --mode)              modes+=("$2"); shift 2 ;;
    --corner)            corners+=("$2"); shift 2 ;;
    --out)               out_dir=$2; shift 2 ;;
    --estimate-top-from) estimate_db=$2; shift 2 ;;
    -h|--help)           usage; exit 0 ;;
    *)                   usage >&2; cannot_run "unknown argument $1" ;;
  esac
done

# =============================================================================
# Inputs
# =============================================================================

script_dir=$(cd "$(dirname "$0")" && pwd)
session_script=$script_dir/../flow/flat_timing.tcl
part_sdc_dir=$script_dir/../constraints
top=${LAYOUT_TOP:-lsdm_top}
part_master=${LAYOUT_PART_MASTER:-lsdm_part}
threads=${LAYOUT_THREADS:-4}

[ -n "${ROUTER:-}" ] || cannot_run "ROUTER is not set"
[ -n "$out_dir" ] || cannot_run "--out is missing"
[ ${#modes[@]} -gt 0 ] || cannot_run "no --mode given"
[ ${#corners[@]} -gt 0 ] || cannot_run "no --corner given"
mkdir -p "$out_dir" || cannot_run "cannot make $out_dir"
rm -f "$out_dir"/*.figures "$out_dir"/*.rpt "$out_dir"/summary.txt

# $1 what, $2 file
need_file() {
  [ -n "$2" ] || cannot_run "no $1 given"
  [ -s "$2" ] || cannot_run "$1 $2 is missing or empty"
}

need_file "partition netlist" "$part_netlist"
need_file "partition SPEF" "$part_spef"
need_file "flat timing script" "$session_script"
for mode_sdc in "${modes[@]}"; do
  case "$mode_sdc" in
    *=*) need_file "constraints of mode ${mode_sdc%%=*}" "${mode_sdc#*=}"
         need_file "partition constraints of mode ${mode_sdc%%=*}" "$part_sdc_dir/lsdm_part.${mode_sdc%%=*}.sdc" ;;
    *)   cannot_run "--mode wants NAME=SDC, not $mode_sdc" ;;
  esac
done
for corner in "${corners[@]}"; do
  variable=LAYOUT_LIBERTY_${corner^^}
  [ -n "${!variable:-}" ] || cannot_run "$variable is not set"
  for lib in ${!variable}; do
    need_file "Liberty of corner $corner" "$lib"
  done
done

# Each session's clean log: no warning outside the link, and at most one
# inside it, where the router says that no LEF was read.
# $1 log
log_clean() {
  awk '
    /^Flat timing: link begins/ { inside = 1 }
    /^Flat timing: link ends/   { inside = 0 }
    /^\[(WARNING|ERROR)/ { if (inside) linked++; else other++ }
    END { exit (other > 0 || linked > 1) }
  ' "$1"
}

# $1 log, $2 time file, then the session environment
run_session() {
  local log=$1 times=$2
  shift 2
  local status=0
  if [ -x /usr/bin/time ]; then
    env "$@" /usr/bin/time -f "%e %M" -o "$times" $ROUTER "$session_script" > "$log" 2>&1 || status=$?
  else
    local start=$SECONDS
    env "$@" $ROUTER "$session_script" > "$log" 2>&1 || status=$?
    echo "$((SECONDS - start)) 0" > "$times"
  fi
  return $status
}

# =============================================================================
# Development estimate of the top
# =============================================================================

top_note="routed"
if [ -n "$estimate_db" ]; then
  need_file "top database" "$estimate_db"
  [ -n "${LAYOUT_RC:-}" ] || cannot_run "LAYOUT_RC is not set"
  first_corner=${corners[0]}
  liberty_variable=LAYOUT_LIBERTY_${first_corner^^}
  top_netlist=$out_dir/top_estimate.v
  top_spef=$out_dir/top_estimate.spef
  run_session "$out_dir/estimate.log" "$out_dir/estimate.time" \
    LAYOUT_THREADS="$threads" LAYOUT_OUT="$out_dir" LAYOUT_CORNERS="$first_corner" \
    LAYOUT_MODE=estimate LAYOUT_LIBERTY="${!liberty_variable}" \
    LAYOUT_SETTINGS="${LAYOUT_SETTINGS:-$script_dir/../flow/top_settings.tcl}" \
    LAYOUT_RC="$LAYOUT_RC" LAYOUT_ESTIMATE_DB="$estimate_db" \
    LAYOUT_NETLIST="$top_netlist" LAYOUT_SPEF="$top_spef" \
    || { tail -n 20 "$out_dir/estimate.log"; cannot_run "the estimate of the top failed"; }
  log_clean "$out_dir/estimate.log" || cannot_run "warnings in $out_dir/estimate.log"
  top_note="estimated from the placement of $estimate_db (development only)"
fi

need_file "top netlist" "$top_netlist"
need_file "top SPEF" "$top_spef"

# =============================================================================
# Sessions
# =============================================================================

figure() {
  awk -v key="$2" '$1 == key { print $2; found = 1 } END { exit !found }' "$1"
}

keys="setup_wns_ps setup_tns_ps setup_crossing_wns_ps hold_wns_ps hold_tns_ps hold_crossing_wns_ps
  setup_failing setup_failing_crossing hold_failing hold_failing_crossing setup_met hold_met
  setup_sram_wns_ps hold_sram_wns_ps sram_derate"
row_format='%-6s %-6s %9s %11s %9s %9s %9s %9s %11s %9s %6s %6s %-11s\n'
rows=()
sram_rows=()
failed=0
broken=0

for mode_sdc in "${modes[@]}"; do
  mode=${mode_sdc%%=*}
  sdc=${mode_sdc#*=}
  for corner in "${corners[@]}"; do
    name=$mode.$corner
    liberty_variable=LAYOUT_LIBERTY_${corner^^}
    echo "flat timing: $name"
    verdict=met
    run_session "$out_dir/$name.log" "$out_dir/$name.time" \
      LAYOUT_THREADS="$threads" LAYOUT_OUT="$out_dir" LAYOUT_CORNERS="$corner" \
      LAYOUT_MODE="$mode" LAYOUT_LIBERTY="${!liberty_variable}" LAYOUT_TOP="$top" \
      LAYOUT_PART_MASTER="$part_master" LAYOUT_NETLIST="$top_netlist" LAYOUT_SPEF="$top_spef" \
      LAYOUT_PART_NETLIST="$part_netlist" LAYOUT_PART_SPEF="$part_spef" LAYOUT_SDC="$sdc" \
      LAYOUT_PART_SDC="$part_sdc_dir/lsdm_part.$mode.sdc" \
      || verdict="error"
    if [ "$verdict" = met ] && ! log_clean "$out_dir/$name.log"; then
      verdict="unclean log"
    fi
    declare -A value=()
    for key in $keys; do
      if ! value[$key]=$(figure "$out_dir/$name.figures" "$key" 2>/dev/null); then
        value[$key]="-"
        [ "$verdict" = met ] && verdict="no figures"
      fi
    done
    if [ "$verdict" = met ] && { [ "${value[setup_met]}" != 1 ] || [ "${value[hold_met]}" != 1 ]; }; then
      verdict=violated
    fi
    case "$verdict" in
      met)      ;;
      violated) failed=1 ;;
      *)        broken=1; grep -E '^(\[WARNING|\[ERROR|Error)' "$out_dir/$name.log" | head -n 5 ;;
    esac
    read -r seconds kilobytes < <(tail -n 1 "$out_dir/$name.time" 2>/dev/null) || { seconds=-; kilobytes=0; }
    sram_rows+=("$(printf '%-6s %-6s %9s %9s %-s' "$mode" "$corner" "${value[setup_sram_wns_ps]}" \
      "${value[hold_sram_wns_ps]}" "${value[sram_derate]}")")
    rows+=("$(printf "$row_format" "$mode" "$corner" \
      "${value[setup_wns_ps]}" "${value[setup_tns_ps]}" "${value[setup_crossing_wns_ps]}" \
      "${value[hold_wns_ps]}" "${value[hold_tns_ps]}" "${value[hold_crossing_wns_ps]}" \
      "${value[setup_failing]}/${value[setup_failing_crossing]}" \
      "${value[hold_failing]}/${value[hold_failing_crossing]}" \
      "${seconds%.*}" "$(awk -v kb="${kilobytes:-0}" 'BEGIN { printf "%.1f", kb / 1048576 }')" "$verdict")")
    unset value
  done
done

# =============================================================================
# Summary
# =============================================================================

{
  echo "Flat timing of $top"
  echo "Top:       $top_netlist, $top_spef, $top_note"
  echo "Partition: $part_netlist, $part_spef"
  echo
  printf "$row_format" "" "" setup setup setup hold hold hold setup hold time memory ""
  printf "$row_format" mode corner WNS TNS "WNS x" WNS TNS "WNS x" "fail/x" "fail/x" s GB verdict
  printf "$row_format" "" "" ps ps ps ps ps ps "" "" "" "" ""
  printf '%s\n' "${rows[@]}"
  echo
  echo "x: paths whose data crosses a partition boundary; fail/x: failing ends, all and crossing"
  echo
  echo "Paths from and to the SRAMs, with their derate (early, late)"
  printf '%-6s %-6s %9s %9s %-s\n' mode corner "setup ps" "hold ps" derate
  printf '%s\n' "${sram_rows[@]}"
} | tee "$out_dir/summary.txt"

if [ $broken -ne 0 ]; then
  echo "flat timing: FAIL, a session could not run"
  exit 2
elif [ $failed -ne 0 ]; then
  echo "flat timing: FAIL, negative slack"
  exit 1
fi
echo "flat timing: PASS"
