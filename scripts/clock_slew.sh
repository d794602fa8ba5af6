#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# clock_slew.sh    Clock tree slew by mode and corner, with verdict
# -----------------------------------------------------------------------------

set -u -o pipefail

usage() {
  echo "usage: $0 --level NAME --spef SPEF (--db ODB | --netlist V --part-netlist V --part-spef SPEF)"
  echo "         --mode NAME=SDC... --corner NAME... --out DIR"
}

# Exit 2 where a session cannot run or is not clean, 1 on a pin over its limit
cannot_run() {
  echo "clock slew: $*" >&2
  exit 2
}

level=""
db=""
netlist=""
spef=""
part_netlist=""
part_spef=""
out_dir=""
modes=()
corners=()

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { usage >&2; cannot_run "$1 wants a value"; }
  case "$1" in
    --level)        level=$2; shift 2 ;;
    --db)           db=$2; shift 2 ;;
    --netlist)      netlist=$2; shift 2 ;;
    --spef)         spef=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --part-spef)    part_spef=$2; shift 2 ;;
    --mode)         modes+=("$2"); shift 2 ;;
    --corner)       corners+=("$2"); shift 2 ;;
    --out)          out_dir=$2; shift 2 ;;
    *)              usage >&2; cannot_run "unknown argument $1" ;;
  esac
done

# =============================================================================
# Inputs
# =============================================================================

script_dir=$(cd "$(dirname "$0")" && pwd)
session_script=$script_dir/../flow/clock_slew.tcl
part_master=${LAYOUT_PART_MASTER:-lsdm_part}
threads=${LAYOUT_THREADS:-4}

[ -n "${ROUTER:-}" ] || cannot_run "ROUTER is not set"
[ -n "$level" ] || cannot_run "--level is missing"
[ -n "$out_dir" ] || cannot_run "--out is missing"
[ ${#modes[@]} -gt 0 ] || cannot_run "no --mode given"
[ ${#corners[@]} -gt 0 ] || cannot_run "no --corner given"
mkdir -p "$out_dir" || cannot_run "cannot make $out_dir"
rm -f "$out_dir"/*.figures "$out_dir"/*.over "$out_dir"/*.log "$out_dir"/summary.txt

# $1 what, $2 file
need_file() {
  [ -n "$2" ] || cannot_run "no $1 given"
  [ -s "$2" ] || cannot_run "$1 $2 is missing or empty"
}

need_file "session script" "$session_script"
need_file "SPEF" "$spef"
layout=()
if [ -n "$db" ]; then
  [ -z "$netlist$part_netlist$part_spef" ] || cannot_run "--db takes no netlist or partition SPEF"
  need_file "database" "$db"
  layout=(LAYOUT_DB="$db" LAYOUT_SPEF="$spef")
  inputs="$db, $spef"
else
  need_file "netlist" "$netlist"
  need_file "partition netlist" "$part_netlist"
  need_file "partition SPEF" "$part_spef"
  layout=(LAYOUT_TOP="$level" LAYOUT_PART_MASTER="$part_master" LAYOUT_NETLIST="$netlist"
    LAYOUT_SPEF="$spef" LAYOUT_PART_NETLIST="$part_netlist" LAYOUT_PART_SPEF="$part_spef")
  inputs="$netlist, $spef, with $part_netlist, $part_spef in every $part_master"
fi
for mode_sdc in "${modes[@]}"; do
  case "$mode_sdc" in
    *=*) need_file "constraints of mode ${mode_sdc%%=*}" "${mode_sdc#*=}" ;;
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

# A clean log has no error and no warning, but for one inside the link, where
# the router says that no LEF was read.
# $1 log
log_clean() {
  awk '
    /^Clock slew: link begins/ { inside = 1 }
    /^Clock slew: link ends/   { inside = 0 }
    /^\[(WARNING|ERROR)/ { if (inside) linked++; else other++ }
    END { exit (other > 0 || linked > 1) }
  ' "$1"
}

figure() {
  awk -v key="$2" '$1 == key { print $2; found = 1 } END { exit !found }' "$1"
}

# =============================================================================
# Sessions
# =============================================================================

row_format='%-11s %-6s %-8s %8s %8s %6s %5s  %s\n'
rows=()
fail_lines=()
failed=0
broken=0

for mode_sdc in "${modes[@]}"; do
  mode=${mode_sdc%%=*}
  sdc=${mode_sdc#*=}
  for corner in "${corners[@]}"; do
    name=$level.$mode.$corner
    liberty_variable=LAYOUT_LIBERTY_${corner^^}
    echo "clock slew: $name"
    verdict=met
    env LAYOUT_THREADS="$threads" LAYOUT_OUT="$out_dir" LAYOUT_RUN_NAME="$name" \
      LAYOUT_LIBERTY="${!liberty_variable}" LAYOUT_SDC="$sdc" "${layout[@]}" \
      $ROUTER "$session_script" > "$out_dir/$name.log" 2>&1 || verdict=error
    if [ "$verdict" = met ] && ! log_clean "$out_dir/$name.log"; then
      verdict="unclean log"
    fi
    pins=$(figure "$out_dir/$name.figures" pins 2>/dev/null) || pins=0
    over=$(figure "$out_dir/$name.figures" over 2>/dev/null) || over=-
    if [ "$verdict" = met ] && [ "$pins" -eq 0 ]; then
      verdict="no clock pins"
    fi
    if [ "$verdict" = met ] && ! [ -f "$out_dir/$name.over" ]; then
      verdict="no figures"
    fi
    for region in own part; do
      worst=$(figure "$out_dir/$name.figures" ${region}_worst_ps 2>/dev/null) || continue
      limit=$(figure "$out_dir/$name.figures" ${region}_limit_ps)
      pin=$(figure "$out_dir/$name.figures" ${region}_worst_pin)
      label=$level
      [ $region = part ] && label=partitions
      rows+=("$(printf "$row_format" "$label" "$mode" "$corner" "$pins" "$worst" "$limit" "$over" "$pin")")
      pins=""
      over=""
    done
    if [ "$verdict" = met ] && [ -s "$out_dir/$name.over" ]; then
      verdict=over
      while read -r pin slew limit; do
        fail_lines+=("clock slew: FAIL $pin $slew ps, limit $limit ps, corner $corner, mode $mode")
      done < "$out_dir/$name.over"
    fi
    case "$verdict" in
      met)  ;;
      over) failed=1 ;;
      *)    broken=1
            echo "clock slew: $name: $verdict"
            grep -E '^(\[WARNING|\[ERROR|Error)' "$out_dir/$name.log" | head -n 5 ;;
    esac
  done
done

# =============================================================================
# Summary
# =============================================================================

{
  echo "Clock tree slew of $level"
  echo "Layout: $inputs"
  echo
  printf "$row_format" level mode corner pins "worst" limit over "worst pin"
  printf "$row_format" "" "" "" "" ps ps "" ""
  printf '%s\n' "${rows[@]}"
  echo
  echo "pins: clock network pins of leaf cells read; over: pins above their limit"
  [ -z "$part_netlist" ] || echo "partitions: the worst pin inside the partitions of the flat top"
  [ ${#fail_lines[@]} -eq 0 ] || printf '%s\n' "" "${fail_lines[@]}"
} | tee "$out_dir/summary.txt"

if [ $broken -ne 0 ]; then
  echo "clock slew: FAIL, a session could not run"
  exit 2
elif [ $failed -ne 0 ]; then
  echo "clock slew: FAIL, ${#fail_lines[@]} clock pins over their limit"
  exit 1
fi
echo "clock slew: PASS"
