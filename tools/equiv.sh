#!/bin/bash
# eqcheck of a routed netlist against the RTL
# usage: tools/equiv.sh TOP NETLIST WORK [broken]
# environment: EQUIV_FILES, EQUIV_LIBS, EQUIV_CLOCKS, EQUIV_BLACKBOX, EQUIV_THREADS, EQUIV_BUDGET_S,
# EQUIV_REGISTERS (paired: registers one to one by name, in place of mode replace), EQUIV_EXPECT (different:
# the proof must end as not equivalent, as against a changed RTL)
set -euo pipefail

top=$1
netlist=$2
work=$3
broken=${4:-}

test -s "$netlist" || { echo "$top: no netlist $netlist"; exit 1; }
test -n "${EQUIV_FILES:-}" || { echo "$top: no RTL file list"; exit 1; }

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

# candidate: a copy with scan_out turned into an inner wire, since the reference has no scan chains
perl -0pe 's/,\s*scan_out\b//; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$1wire$2 scan_out;/m' \
  "$netlist" > "$work/in/net.v"
if grep -qE '^\s*output(\s+\[[0-9]+:[0-9]+\])?\s+scan_out;' "$work/in/net.v" \
   || ! grep -qE '^\s*wire(\s+\[[0-9]+:[0-9]+\])?\s+scan_out;' "$work/in/net.v"; then
  echo "$top: scan_out not found as an output of $netlist"
  exit 1
fi

# broken copy: the first sg13g2_nand2_1 becomes a sg13g2_nor2_1
if [ "$broken" = broken ]; then
  perl -0pi -e 's/^(\s*)sg13g2_nand2_1(\s+\S+\s*\()/$1sg13g2_nor2_1$2/m or die "no sg13g2_nand2_1\n"' "$work/in/net.v"
  diff "$netlist" "$work/in/net.v" | grep -E '^[<>] .*sg13g2_n(and|or)2_1' || true
fi

yaml_list() { local IFS=,; echo "[$*]"; }

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(yaml_list "${libs[@]}")
$(if [ "${EQUIV_REGISTERS:-}" = paired ]; then echo 'registers: paired'; else echo 'mode: replace'; fi)
golden_x: free
coarse_cells: true
clock: $(yaml_list "${clocks[@]}")
constants: {scan_en: 0, scan_mode: 0}
clock_gates: as_enables
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: report.json
log_file: eqcheck.log
EOF

# with two clocks the control rule ends in no answer (exit 2), so it is off and pulses on clocks
# and clears go unchecked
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

if [ "$broken" = broken ] || [ "${EQUIV_EXPECT:-}" = different ]; then
  grep -hE 'Found difference for|diagnosis: (points|suspect)' eqcheck.out | sed "$strip" || true
  if [ $status -ne 1 ]; then
    echo "$top: the broken netlist or changed RTL must end in exit 1 (not equivalent)"
    exit 1
  fi
  exit 0
fi
exit $status
