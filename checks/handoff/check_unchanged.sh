#!/usr/bin/env bash
# Abstract and pin table against the committed tables of release 1.0
set -uo pipefail

lef=${1:?abstract to compare}
pins=${2:?pin table to compare}
lef_table=${3:?committed table of the abstract}
pin_table=${4:?committed waveform pin table}

say() {
  echo "unchanged: $*"
}

# Compare the outline and pin shapes
status=0
python3 checks/handoff/lef_pins.py "$lef" --macro harmonic_analyzer --against "$lef_table" || status=1

# Compare the waveform pins
if [ ! -s "$pins" ] || [ ! -s "$pin_table" ]; then
  say "cannot read $pins or $pin_table"
  status=1
elif cmp -s "$pins" "$pin_table"; then
  say "$pins equals $pin_table"
else
  say "$pins differs from $pin_table, first at $(cmp "$pins" "$pin_table" 2>&1 | sed -n '1s/.* differ: //p')"
  diff "$pin_table" "$pins" | head -6 | sed 's/^/  /'
  status=1
fi

if [ $status -ne 0 ]; then
  say "FAIL"
  exit 1
fi
say "PASS, the outline, pins and waveform pin order are those of release 1.0"
