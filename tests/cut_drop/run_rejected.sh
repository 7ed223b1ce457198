#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_rejected.sh
# Bench runs that must fail on one rule
# ----------------------------------------------------------------------
# usage: run_rejected.sh PATCH WORK_DIR "PLUSARGS" "MESSAGE" PERIOD_NS...
# exit 0: on the patched copy of the RTL every run failed, and its first
# error holds MESSAGE; 1: otherwise.

set -u

patch_file=$1
work=$(realpath -m "$2")
plusargs=$3
message=$4
shift 4

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

if [ $# -eq 0 ]; then
  echo "FAIL  no period given"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
name=$(basename "$patch_file" .patch)

# ======================================================================
# Bench on the patched copy
# ======================================================================

cp -r rtl "$work/rtl"
if ! patch -p1 -s -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
  echo "FAIL  $name: $(basename "$patch_file") does not apply to rtl/"
  exit 1
fi
if diff -rq rtl "$work/rtl" > /dev/null; then
  echo "FAIL  $name: the copy was not changed"
  exit 1
fi
if ! make --no-print-directory -s assertions-program \
       ASSERTIONS_RTL="$work/rtl" ASSERTIONS_PROGRAM="$work/program" > "$work/build.log" 2>&1 \
   || [ ! -x "$work/program/bench" ]; then
  echo "FAIL  $name: the bench did not build (see $work/build.log)"
  exit 1
fi

# ======================================================================
# Runs and verdicts
# ======================================================================

# The first error of the run must be the rule's own, so that a failure
# for any other reason does not count.
status=0
for period in "$@"; do
  log="$work/$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[=\/]/_/g'),period_$period.log"
  # shellcheck disable=SC2086
  timeout 120 "$work/program/bench" $plusargs +period_ns="$period" > "$log" 2>&1
  run_status=$?
  first=$(grep -m1 '^ERROR \|Assertion failed\|%Error' "$log")

  if grep -q '^BENCH PASS' "$log" || ! grep -q '^BENCH FAIL' "$log"; then
    echo "FAIL  $name $plusargs at $period ns: the run was not rejected (exit $run_status, see $log)"
    status=1
  elif ! echo "$first" | grep -q -- "$message"; then
    echo "FAIL  $name $plusargs at $period ns: rejected for another reason (see $log)"
    echo "      ${first:-no error line}"
    status=1
  else
    echo "PASS  $name $plusargs at $period ns: rejected"
    echo "      $first"
  fi
done
exit $status
