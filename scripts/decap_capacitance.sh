#!/bin/bash
# capacitance of the kit's decap cells at the typical corner, 1.2 V and 25 C, from a small-signal current at 155 MHz
set -euo pipefail
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp "$kit/libs.tech/ngspice/.spiceinit" "$work/"
cat > "$work/decap.sp" <<DECK
* decap capacitance
.lib $kit/libs.tech/ngspice/models/cornerMOSlv.lib mos_tt
.include $kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
.temp 25
V4 vdd4 0 DC 1.2 AC 1
X4 vdd4 0 sg13g2_decap_4
V8 vdd8 0 DC 1.2 AC 1
X8 vdd8 0 sg13g2_decap_8
.control
ac lin 1 155meg 155meg
let decap_4 = -imag(i(V4)) / (2 * pi * 155e6)
let decap_8 = -imag(i(V8)) / (2 * pi * 155e6)
print decap_4 decap_8
.endc
.end
DECK
cd "$work"
PDK=ihp-sg13g2 ngspice -b decap.sp > ngspice.log 2>&1 || { cat ngspice.log; exit 1; }
for cell in decap_4 decap_8; do
    value=$(awk -v name=$cell '$1 == name && $2 == "=" { print $3 }' ngspice.log)
    [ -n "$value" ] || { echo "no capacitance for sg13g2_$cell"; cat ngspice.log; exit 1; }
    printf "sg13g2_%s %.2f fF\n" $cell "$(python3 -c "print($value * 1e15)")"
done
