#!/usr/bin/env bash
# =============================================================================
# run.sh  Equivalence of the last netlist against the RTL with eqcheck
# =============================================================================

set -euo pipefail

out=$1
tools_dir=$(cd "$(dirname "$0")" && pwd)
budget=${EQUIV_BUDGET_S:-3000}

# -----------------------------------------------------------------------------
# Working folder
# -----------------------------------------------------------------------------

# eqcheck refuses links in paths and inputs in its own folder, so it runs in
# the real folder with its inputs one level below.
rm -rf "$out"
mkdir -p "$out/in"
work=$(realpath "$out")
netlist=$(realpath "$EQUIV_NETLIST")
stages=$(realpath "$STAGES")
test -s "$netlist" || { echo "equiv: FAIL, no netlist $EQUIV_NETLIST"; exit 1; }
test -d "$stages" || { echo "equiv: FAIL, no stages folder $STAGES"; exit 1; }

liberty=()
lib_flags=()
for file in $SLOW_LIBS $MACRO_LIBS; do
  liberty+=("$(realpath "$file")")
  lib_flags+=(--lib "$(realpath "$file")")
done

# -----------------------------------------------------------------------------
# Reference and netlist copy
# -----------------------------------------------------------------------------

# Scan outputs leave both sides; the chains are held still by scan_en.
parameters=()
if [ -n "${SHADOW_ENTRIES:-}" ]; then
  parameters=(-G "SHADOW_ENTRIES=$SHADOW_ENTRIES")
fi
$SYNTH ref --top tcf "${lib_flags[@]}" "${parameters[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" --threads "$THREADS" \
  -o "$work/in/ref.v" $RTL_FILES 2> "$work/ref.log" || { cat "$work/ref.log"; exit 1; }

"$tools_dir/strip_ports.py" "$netlist" "$work/in/net.v" --ports scan_out
cp -al "$stages" "$work/in/stages"

# The proof runs first with every x of the RTL free, the stronger claim. Only
# where that fails and the findings show an x, it is run again with x as
# a don't-care, unless EQUIV_X_FALLBACK is 0.
x_findings=$(grep -Ec '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt" || true)

# Physical-only cells of a layout netlist
ignored=$(grep -Eo '\b(TAPCELL|FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_[A-Z]+\b' "$work/in/net.v" | sort -u | sed "s/.*/'&'/" | paste -sd, - || true)

quoted=$(printf "'%s', " "${liberty[@]}")
write_job() {
  sed -e "s|@LIBERTY@|${quoted%, }|" \
      -e "s|@GOLDEN_X@|$1|" \
      -e "s|@IGNORED@|$ignored|" \
      -e "s|@THREADS@|$THREADS|" \
      -e "s|@BUDGET@|$budget|" \
      "$EQUIV_TEMPLATE" > "$work/job.yaml"
}

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

prove() {
  write_job "$1"
  status=0
  (cd "$work" && $EQUIV --config job.yaml > "run_$1.log" 2>&1) || status=$?
  tail -n 3 "$work/run_$1.log"
}

start=$(date +%s)
golden_x=free
prove free
if [ "$status" -eq 1 ] && [ "$x_findings" -gt 0 ] && [ "${EQUIV_X_FALLBACK:-1}" = 1 ]; then
  echo "equiv: not equivalent with x free, and the reference holds $x_findings x findings: again with x as a don't-care"
  golden_x=dont_care
  prove dont_care
fi
elapsed=$(( $(date +%s) - start ))

case $status in
  0) verdict="PASS, equivalent (golden_x $golden_x)" ;;
  1) verdict="FAIL, not equivalent" ;;
  2) verdict="FAIL, no answer" ;;
  *) verdict="FAIL, exit $status" ;;
esac
echo "equiv: $verdict; $EQUIV_NETLIST against the RTL in ${elapsed} s" | tee "$work/result.txt"
test "$status" -eq 0
