#!/usr/bin/env bash
# Four-state reset run

set -uo pipefail

say() {
  echo "reset_x: $*"
}

fail() {
  say "$*"
  say "FAIL"
  exit 1
}

build=${1:?build folder}
seeds=${2:?number of seeds}
# The RTL files follow
shift 2
timeout_seconds=${RESET_X_TIMEOUT:-900}
file_list=checks/reset_x/files.f

# Check the simulator command from the make include and every input file
if [[ -z ${SIMULATOR_FOURSTATE:-} ]]; then
  fail "SIMULATOR_FOURSTATE is not set"
fi
if [[ $# -eq 0 ]]; then
  fail "no RTL files given"
fi
missing=()
while read -r entry; do
  [[ -z $entry || $entry == -* ]] && continue
  path=$(eval echo "$entry")
  [[ -f $path ]] || missing+=("$path")
done < "$file_list"
for path in "$@"; do
  [[ -f $path ]] || missing+=("$path")
done
if [[ ${#missing[@]} -gt 0 ]]; then
  fail "missing ${missing[*]}"
fi

# Run each seed from an unknown start
mkdir -p "$build"
failed=0
for seed in $(seq 1 "$seeds"); do
  log=$build/seed$seed.log
  say "seed $seed, $# RTL files"
  timeout "$timeout_seconds" $SIMULATOR_FOURSTATE -f "$file_list" "$@" --top reset_x_tb --seed "$seed" > "$log" 2>&1
  code=$?
  grep -E '^reset_x: (resets|checking|ERROR|unknown)' "$log"
  if [[ $code -eq 124 ]]; then
    say "seed $seed timed out after $timeout_seconds s, see $log"
    failed=$((failed + 1))
  elif [[ $code -ne 0 ]] || ! grep -q '^reset_x: PASS' "$log"; then
    tail -5 "$log"
    say "seed $seed failed with code $code, see $log"
    failed=$((failed + 1))
  fi
done

if [[ $failed -gt 0 ]]; then
  fail "$failed of $seeds seeds failed"
fi
say "no control output unknown after reset in $seeds seeds"
say "PASS"
