#!/usr/bin/env bash
set -euo pipefail

# installed with the machine, not from packages
missing=()
for tool in signoff gatesyn laypnr poppy eqcheck verilator yosys openroad sta; do
    command -v "$tool" >/dev/null || missing+=("$tool")
done
python3 -c 'import klayout.db' 2>/dev/null || missing+=("klayout.db for python3")

if [ ${#missing[@]} -gt 0 ]; then
    printf 'CI: missing tool %s\n' "${missing[@]}"
    exit 1
fi
