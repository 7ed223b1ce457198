#!/usr/bin/env bash
# ----------------------------------------------------------------------
# prove_ports.sh
# SRAM port gate proofs and their negative runs
# ----------------------------------------------------------------------
# usage: prove_ports.sh WORK_DIR REFERENCE [PATCH ASSERTION]

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(realpath -m "$1")
reference=$2
patch_file=${3:-}
expected=${4:-}
cd "$root" || exit 1

wrappers=(sram_512x32 sram_256x32 sram_1024x8)
tasks=(ring survivor soft)
time_limit=600

rm -rf "$work"
mkdir -p "$work/rtl"

# ======================================================================
# Sources
# ======================================================================

# The wrappers under proof come from rtl/, or from a patched copy of it.
for wrapper in "${wrappers[@]}"; do
  cp "rtl/$wrapper.sv" "$work/rtl/"
done
if [ -n "$patch_file" ] && ! patch -p1 -s -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
  echo "FAIL  $(basename "$patch_file") does not apply to the wrappers"
  echo "0 passed, 1 failed"
  exit 1
fi

cp tests/gating/ports/*.sv tests/gating/ports/port_proof.sby "$work/"
for wrapper in "${wrappers[@]}"; do
  cp "$work/rtl/$wrapper.sv" "$work/"
  if ! git show "$reference:rtl/$wrapper.sv" > "$work/${wrapper}_reference.sv"; then
    echo "FAIL  no $wrapper in $reference"
    echo "0 passed, 1 failed"
    exit 1
  fi
  sed "s/^module $wrapper\b/module ${wrapper}_release/" "$work/${wrapper}_reference.sv" > "$work/${wrapper}_release.sv"
done

# ======================================================================
# Proofs
# ======================================================================

# A proof passes only on PASS. Without a patch every task must be proved;
# with one, every task must end in a counterexample of the expected
# assertion. Anything else, a time-out included, is undecided and fails.
passed=0
failed=0
for task in "${tasks[@]}"; do
  log="$work/$task.log"
  start=$(date +%s)
  (cd "$work" && timeout "$time_limit" sby -f port_proof.sby "$task") > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(sed -n 's/.*\] DONE (\([A-Z]*\),.*/\1/p' "$log" | tail -1)
  [ "$status" -eq 124 ] && verdict=TIMEOUT

  if [ -z "$patch_file" ]; then
    if [ "$verdict" = PASS ]; then
      echo "PASS  $task: proved in $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL  $task: ${verdict:-no verdict} after $seconds s (see $log)"
      failed=$((failed + 1))
    fi
  else
    found=$(grep -m1 "failed assertion [^ ]*\.$expected " "$log" | sed 's/.*failed assertion //')
    if [ "$verdict" = FAIL ] && [ -n "$found" ]; then
      echo "PASS  $task $(basename "$patch_file" .patch): rejected in $seconds s"
      echo "      $found"
      passed=$((passed + 1))
    else
      echo "FAIL  $task $(basename "$patch_file" .patch): ${verdict:-no verdict} without a failure of $expected (see $log)"
      failed=$((failed + 1))
    fi
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
