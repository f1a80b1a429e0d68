#!/usr/bin/env bash
# Abstract and pin table against the base release
set -uo pipefail

base=${1:?layout folder of the base release}
lef=${2:?abstract to compare}
pins=${3:?pin table to compare}
work=${4:?work folder}
obstructed=${HANDOFF_OBSTRUCTED:?layers to obstruct}
bits=${WAVE_BITS:?waveform bus width}

say() {
  echo "unchanged: $*"
}

fail() {
  say "$*"
  say "FAIL"
  exit 1
}

# Find the inputs
for file in "$base/8_finish.lef" "$base/8_finish.def" "$lef" "$pins"; do
  [ -s "$file" ] || fail "cannot read $file"
done
mkdir -p "$work"

# Build the base release's abstract and pin table as the hand-off does
python3 flow/abstract_lef.py "$base/8_finish.lef" "$work/harmonic_analyzer.lef" --macro harmonic_analyzer \
  --obstruct $obstructed > "$work/abstract_lef.log" 2>&1 \
  || { tail -5 "$work/abstract_lef.log"; fail "no abstract from $base/8_finish.lef"; }
python3 flow/wave_pins.py "$base/8_finish.def" "$work/wave_pins.csv" --bits "$bits" > "$work/wave_pins.log" 2>&1 \
  || { tail -5 "$work/wave_pins.log"; fail "no pin table from $base/8_finish.def"; }

# Compare byte for byte
status=0
for pair in "$work/harmonic_analyzer.lef $lef" "$work/wave_pins.csv $pins"; do
  read -r built given <<< "$pair"
  if cmp -s "$built" "$given"; then
    say "$given equals the one built from $base"
  else
    say "$given differs from the one built from $base, first at $(cmp "$built" "$given" 2>&1 | sed -n '1s/.* differ: //p')"
    diff "$built" "$given" | head -6 | sed 's/^/  /'
    status=1
  fi
done
if [ $status -ne 0 ]; then
  say "FAIL"
  exit 1
fi
say "PASS, the abstract and the waveform pins are those of $base"
