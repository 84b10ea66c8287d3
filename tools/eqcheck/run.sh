#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : eqcheck of one level's netlist against its RTL
# -----------------------------------------------------------------------------

set -uo pipefail

# eqcheck refuses a path through a link and inputs in its own folder
work=$(realpath -m "$WORK")
rm -rf "$work/in"
mkdir -p "$work/in"
: > "$REPORT"

say() {
  echo "$*" | tee -a "$REPORT"
}

finish() {
  say ""
  say "eqcheck $LEVEL: $1"
  exit "$2"
}

say "eqcheck $LEVEL ($VERSIONS)"
say ""
say "Read:"
for input in "$NETLIST" "$FILE_LIST" $STDCELL_LIB $MACRO_LIBS; do
  if [ -f "$input" ]; then say "  $input"; else say "  $input  (missing)"; missing=1; fi
done
[ -z "${missing:-}" ] || finish "FAIL (an input is missing)" 1

# -----------------------------------------------------------------------------
# Stages of the flow's synthesis
# -----------------------------------------------------------------------------

start=$SECONDS
NETLIST="$work/in/synth.v" STAGES_DIR="$work/in/stages" gatesyn tools/eqcheck/synth_stages.tcl > "$work/synth.log" 2>&1 \
  || { tail -5 "$work/synth.log"; finish "FAIL (synthesis with stages failed, $work/synth.log)" 1; }
if cmp -s "$work/in/synth.v" "$FLOW_NETLIST"; then
  say "Synthesis with stages: $((SECONDS - start)) s, its netlist equals the flow's $FLOW_NETLIST"
else
  say "Synthesis with stages: $((SECONDS - start)) s, its netlist differs from $FLOW_NETLIST:"
  say "  the layout was built from other RTL or settings, and may be older than the RTL"
fi
rm -f "$work/in/synth.v"

# -----------------------------------------------------------------------------
# Reference and netlist, both without the scan outputs
# -----------------------------------------------------------------------------

libraries=()
for library in $STDCELL_LIB $MACRO_LIBS; do
  libraries+=(--lib "$library")
done
boxes=()
for box in $BLACK_BOXES; do
  boxes+=(--blackbox "$box")
done
gatesyn ref --top "$LEVEL" "${libraries[@]}" "${boxes[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" -f "$FILE_LIST" > "$work/ref.log" 2>&1 \
  || { tail -5 "$work/ref.log"; finish "FAIL (the reference could not be written, $work/ref.log)" 1; }
say "Reference: $(grep -c . "$work/in/ref.findings") findings, of them x: $(grep -c '^x ' "$work/in/ref.findings")," \
    "boxes: $(grep -c '^box ' "$work/in/ref.findings")"

python3 checks/drop_ports.py "$NETLIST" "$work/in/net.v" --module "$LEVEL" --port scan_out \
  || finish "FAIL (scan_out could not be taken off the netlist)" 1

# -----------------------------------------------------------------------------
# Job and proof
# -----------------------------------------------------------------------------

quoted() {
  local list=()
  for word in "$@"; do list+=("'$word'"); done
  local IFS=,
  echo "${list[*]}"
}
sed -e "s|@TOP@|$LEVEL|" \
    -e "s|@LIBERTY@|$(quoted $STDCELL_LIB $MACRO_LIBS)|" \
    -e "s|@CLOCKS@|$(quoted $CLOCKS)|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@BUDGET@|$BUDGET|" \
    tools/eqcheck/job.yaml > "$work/job.yaml"

start=$SECONDS
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
say "eqcheck --config $work/job.yaml: exit $status after $((SECONDS - start)) s"
say "  clocks $CLOCKS, constants scan_en = 0 and test_mode = 0, control_rule off, budget $BUDGET s"
say "  $(grep -o 'Verdict: .*' "$work/run.log" | tail -1)"
grep -E 'Found difference|diagnosis: (points|suspect)' "$work/run.log" | head -8 | sed 's/^\(\[[^]]*\] \)*/  /' | tee -a "$REPORT"
say ""
say "Not checked: scan and MBIST modes, glitches and crossings (control_rule off)${BLACK_BOXES:+, the inside of $BLACK_BOXES (a black box here)}."

case $status in
  0) finish "PASS (equivalent)" 0 ;;
  1) finish "FAIL (not equivalent)" 1 ;;
  *) finish "FAIL (no proof, exit $status)" "$status" ;;
esac
