#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_case.sh
# One bench run on a copy of the RTL
# ----------------------------------------------------------------------
# usage: run_case.sh pass|fail WORK_DIR "PLUSARGS" [PATCH]

set -u

outcome=$1
work=$(realpath -m "$2")
plusargs=$3
patch_file=${4:-}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

rm -rf "$work"
mkdir -p "$work"

# ======================================================================
# Bench on the copy
# ======================================================================

cp -r rtl "$work/rtl"
if [ -n "$patch_file" ] && ! patch -p1 -s -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
  echo "FAIL  $(basename "$patch_file") does not apply to rtl/"
  exit 1
fi
if ! make --no-print-directory -s assertions-program \
       ASSERTIONS_RTL="$work/rtl" ASSERTIONS_PROGRAM="$work/program" > "$work/build.log" 2>&1 \
   || [ ! -x "$work/program/bench" ]; then
  echo "FAIL  the bench did not build (see $work/build.log)"
  exit 1
fi

# ======================================================================
# Run and verdict
# ======================================================================

log="$work/run.log"
# shellcheck disable=SC2086
timeout 120 "$work/program/bench" $plusargs +period_ns=12.12 > "$log" 2>&1
status=$?
name=${patch_file:+$(basename "$patch_file" .patch)}
name=${name:-unchanged}

if [ "$outcome" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL\|Assertion failed' "$log"; then
    echo "PASS  $name $plusargs: $(grep -m1 'beats compared' "$log" | sed 's/^run [^:]*: //')"
    exit 0
  fi
  echo "FAIL  $name $plusargs: the run did not pass (exit $status, see $log)"
  exit 1
fi

# A rejected mutant must show as a port mismatch against the model.
mismatches=$(grep -c '(mismatch)' "$log")
if grep -q '^BENCH FAIL' "$log" && ! grep -q '^BENCH PASS' "$log" && [ "$mismatches" -gt 0 ]; then
  echo "PASS  $name $plusargs: rejected with $mismatches mismatched beats"
  grep '(mismatch)' "$log" | sed 's/^/      /'
  exit 0
fi
echo "FAIL  $name $plusargs: no mismatched beat (exit $status, see $log)"
exit 1
