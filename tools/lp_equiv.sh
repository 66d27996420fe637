#!/bin/bash
# eqcheck of a netlist of release 2.0 against release 1.4's RTL, with clock gates as enables
# usage: tools/lp_equiv.sh TOP NETLIST WORK [no_enable]
# environment: EQUIV_FILES, EQUIV_LIBS, EQUIV_CLOCKS, EQUIV_BLACKBOX, EQUIV_THREADS, EQUIV_BUDGET_S,
# LP_CHANGED (registers whose value the revision changes, one a line with its reason), LP_BAD_GATE
set -euo pipefail

top=$1
netlist=$2
work=$3
broken=${4:-}
here=$(cd "$(dirname "$0")/.." && pwd)

test -s "$netlist" || { echo "$top: no netlist $netlist"; exit 1; }
test -n "${EQUIV_FILES:-}" || { echo "$top: no RTL file list"; exit 1; }
changed=${LP_CHANGED:-}
if [ -n "$changed" ]; then
  test -f "$changed" || { echo "$top: no list of changed registers $changed"; exit 1; }
  changed=$(readlink -f "$changed")
fi

# eqcheck refuses paths through a symbolic link (build/ is one) and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")

read -r -a libs <<< "$EQUIV_LIBS"
read -r -a clocks <<< "$EQUIV_CLOCKS"
read -r -a boxes <<< "${EQUIV_BLACKBOX:-}"

# reference
ref_options=()
for lib in "${libs[@]}"; do ref_options+=(--lib "$lib"); done
for box in "${boxes[@]}"; do ref_options+=(--blackbox "$box"); done
gatesyn ref --top "$top" "${ref_options[@]}" --remove-port scan_out --threads "$EQUIV_THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_FILES > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; exit 1; }

# candidate: scan_out becomes an inner wire, since the reference has no scan chains
perl -0pe 's/,\s*scan_out\b//; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$1wire$2 scan_out;/m' \
  "$netlist" > "$work/in/net.v"
if grep -qE '^\s*output(\s+\[[0-9]+:[0-9]+\])?\s+scan_out;' "$work/in/net.v" \
   || ! grep -qE '^\s*wire(\s+\[[0-9]+:[0-9]+\])?\s+scan_out;' "$work/in/net.v"; then
  echo "$top: scan_out not found as an output of $netlist"
  exit 1
fi

# broken copy: one input of the cell that drives a clock gate's enable tied to 0
if [ "$broken" = no_enable ]; then
  python3 "$here/scripts/lp_break_gate.py" "$work/in/net.v" --gate "${LP_BAD_GATE:-}" > "$work/broken.txt" \
    || { cat "$work/broken.txt"; exit 1; }
  cat "$work/broken.txt"
fi

yaml_list() { local IFS=,; echo "[$*]"; }

# registers are not paired one to one: paired, the new gates' latches find no partner, and release 1.4's own
# netlists end in no answer on the unread bits angle_ahead[14:0] that synthesis drops
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(yaml_list "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(yaml_list "${clocks[@]}")
constants: {scan_en: 0, scan_mode: 0}
clock_gates: as_enables
max_reported_differences: 100000
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: report.json
log_file: eqcheck.log
EOF

# with two clocks the control rule ends in no answer, so it is off and pulses on clocks and clears
# go unchecked
if [ ${#clocks[@]} -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
start=$SECONDS
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
strip='s/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
grep -h 'Verdict:' eqcheck.out | sed "$strip" || true
echo "$top: eqcheck exit $status after $((SECONDS - start)) s"

# the points that differ, against the list of changed registers
points=0
python3 "$here/scripts/lp_equiv_points.py" report.json ${changed:+--changed "$changed"} > points.txt || points=$?
cat points.txt

if [ "$broken" = no_enable ]; then
  if [ $status -ne 1 ]; then
    echo "$top: the netlist without the enable term must end in exit 1 (not equivalent)"
    exit 1
  fi
  exit 0
fi
if [ $points -gt 1 ]; then
  echo "$top: the report could not be read"
  exit 1
fi
if [ $status -eq 1 ] && [ $points -eq 0 ] && grep -q '^changed ' points.txt; then
  echo "$top: every difference is a listed register"
  exit 0
fi
[ $status -eq 0 ] && [ $points -eq 0 ]
