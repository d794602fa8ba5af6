#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equiv.sh    Prove a netlist equal to its RTL
# -----------------------------------------------------------------------------

set -euo pipefail

top=""
netlist=""
stages=""
files=""
clocks=""
liberty=""
threads=4
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --top)     top="$2" ;;
    --netlist) netlist="$2" ;;
    --stages)  stages="$2" ;;
    --files)   files="$2" ;;
    --clocks)  clocks="$2" ;;
    --liberty) liberty="$2" ;;
    --threads) threads="$2" ;;
    --out)     out="$2" ;;
    *) echo "equiv.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done
for name in top netlist stages files clocks liberty out; do
  if [ -z "${!name}" ]; then
    echo "equiv.sh: --$name is missing" >&2
    exit 2
  fi
done

here=$(pwd)
template=$(dirname "$(readlink -f "$0")")/equiv_job.yaml.in

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with the inputs one level below.
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work/inputs" "$work/equiv.json" "$work/equiv.log"
mkdir -p "$work/inputs"

# =============================================================================
# Reference
# =============================================================================

# Scan outputs are stitched after synthesis, so they are taken off both sides
# and the scan enable is held low.
lib_words=()
for lib in $liberty; do
  lib_words+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
  --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" $files \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 2; }

if grep -Eq '^(x|z|undriven|full_case|parallel_case|stop) ' "$work/inputs/ref.findings"; then
  echo "equiv.sh: the reference holds values that the job does not allow:" >&2
  grep -E '^(x|z|undriven|full_case|parallel_case|stop) ' "$work/inputs/ref.findings" >&2
  exit 2
fi

# =============================================================================
# Netlist
# =============================================================================

python3 - "$netlist" "$work/inputs/net.v" "$top" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equiv.sh: no module {top} in {source}")
ports = [port.strip() for port in header[1].split(",") if port.strip() != "scan_out"]
start, end = header.span()
text = text[:start] + f"module {top}(" + ", ".join(ports) + ");" + text[end:]
text, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"equiv.sh: no scan_out output in {source}")
open(target, "w").write(text)
PYTHON

cp -r "$stages" "$work/inputs/stages"

# =============================================================================
# Job
# =============================================================================

liberty_list=$(for lib in $liberty; do printf "'%s', " "$(readlink -f "$lib")"; done)
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
clock_rule=""
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
  clock_rule="control_rule: off"
fi
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|${liberty_list%, }|" \
    -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@CONSTANTS@|scan_en: 0|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@CLOCK_RULE@|$clock_rule|" \
    "$template" > "$work/job.yaml"

# =============================================================================
# Proof
# =============================================================================

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
cd "$here"
tail -n 5 "$work/eqcheck.out"
case $status in
  0) echo "equiv.sh: $netlist is equal to the RTL of $top" ;;
  1) echo "equiv.sh: $netlist differs from the RTL of $top; see $out/equiv.json" >&2 ;;
  *) echo "equiv.sh: no answer (exit $status); see $out/eqcheck.out" >&2 ;;
esac
exit $status
