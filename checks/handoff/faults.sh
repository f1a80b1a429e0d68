#!/usr/bin/env bash
# Hand-off checks on broken inputs
set -uo pipefail

faults=$HANDOFF_WORK/faults
mkdir -p "$faults"
status=0
tech=$TECH_LEF
lef_check=(python3 checks/handoff/check_lef.py --def "$LAYOUT_DIR/8_finish.def" --tech "$tech"
           --macro harmonic_analyzer --obstruct Metal1 Metal2 Metal3 Metal4 Metal5 --supply-layer TopMetal1)

# Expect a failure and show its lines
expect_failure() {
  local name=$1
  shift
  echo "fault $name: $*"
  if "$@" > "$faults/$name.log" 2>&1; then
    echo "fault $name: the check passed on a broken input"
    status=1
  else
    grep -E "FAIL|: " "$faults/$name.log" | grep -v "^check_views: wrote" | tail -6 | sed 's/^/  /'
    if grep -q FAIL "$faults/$name.log"; then
      echo "fault $name: failed as it should"
    else
      echo "fault $name: ended without a FAIL line"
      status=1
    fi
  fi
}

# Write the broken copies
python3 checks/handoff/make_faults.py --lef "$HANDOFF_DIR/harmonic_analyzer.lef" --def "$LAYOUT_DIR/8_finish.def" \
  --lib "$HANDOFF_DIR/harmonic_analyzer_slow.lib" --out "$faults" || exit 1

# Break the abstract
expect_failure layout_tool_lef "${lef_check[@]}" "$LAYOUT_DIR/8_finish.lef"
expect_failure pin_off_edge "${lef_check[@]}" "$faults/pin_off_edge.lef"
expect_failure no_metal3_obstruction "${lef_check[@]}" "$faults/no_metal3_obstruction.lef"
expect_failure missing_lef "${lef_check[@]}" "$faults/none.lef"

# Break the pin order
expect_failure swapped_bits python3 flow/wave_pins.py "$faults/swapped_bits.def" "$faults/swapped_bits.csv"
expect_failure missing_bit python3 flow/wave_pins.py "$faults/missing_bit.def" "$faults/missing_bit.csv"
expect_failure wrong_edge python3 flow/wave_pins.py "$faults/wrong_edge.def" "$faults/wrong_edge.csv"

# Depart from release 1.0, with a moved pin and with the rows of bits 0 and 1 swapped
swapped_rows=$faults/swapped_rows.csv
sed '3{h;d};4{G}' "$HANDOFF_DIR/wave_pins.csv" > "$swapped_rows"
expect_failure moved_pin_since_1_0 checks/handoff/check_unchanged.sh "$faults/pin_off_edge.lef" "$HANDOFF_DIR/wave_pins.csv" \
  doc/lef_pins.csv doc/wave_pins.csv
expect_failure swapped_rows_since_1_0 checks/handoff/check_unchanged.sh "$HANDOFF_DIR/harmonic_analyzer.lef" "$swapped_rows" \
  doc/lef_pins.csv doc/wave_pins.csv

# Give the constraints a file to read
expect_failure sourcing_sdc checks/handoff/check_standalone.sh "$HANDOFF_DIR/func_slow.sdc" "$LAYOUT_DIR/8_finish.views.sdc"

# Break one arc of the slow model
# The broken model sits in a folder of links to the good views, and the flat slacks come from handoff-check.
broken=$faults/views
mkdir -p "$broken"
for file in "$HANDOFF_DIR"/*; do
  ln -sf "$(realpath "$file")" "$broken/$(basename "$file")"
done
rm -f "$broken/harmonic_analyzer_slow.lib"
cp "$faults/harmonic_analyzer_slow.lib" "$broken/harmonic_analyzer_slow.lib"
if [ ! -s "$HANDOFF_WORK/views/flat.slow.txt" ]; then
  echo "fault altered_arc: no flat port slacks, run make handoff-check first"
  status=1
else
  expect_failure altered_arc env VIEW_ROLE=model VIEW_MODE=func VIEW_CORNER=slow VIEW_WORK="$HANDOFF_WORK/views" \
    VIEW_BOUND_PS=10 VIEW_PESSIMISM_PS=50 HANDOFF_DIR="$broken" timeout 900 $STA -no_init -no_splash -exit checks/handoff/check_views.tcl
fi

if [ $status -ne 0 ]; then
  echo "faults: FAIL"
else
  echo "faults: every check failed on its broken input"
fi
exit $status
