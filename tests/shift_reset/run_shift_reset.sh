#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_shift_reset.sh
# Shift and reset bench runs on the RTL or a patched copy
# ----------------------------------------------------------------------
# usage: run_shift_reset.sh WORK_DIR PATCH|- MESSAGE|- "RUNS" PERIOD_NS...
# RUNS holds the plusargs of each run, separated by semicolons, and each
# run is made at every period. Without a patch every run must pass. With
# one, the bench is built on a patched copy of rtl/, and every run must
# fail with MESSAGE in its first error. Exit 0 when every run did as
# required, 1 otherwise.

set -u

work=$(realpath -m "$1")
patch_file=$2
message=$3
runs=$4
shift 4

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

if [ $# -eq 0 ]; then
  echo "FAIL  no period given"
  exit 1
fi
if [ "$patch_file" != "-" ] && [ "$message" = "-" ]; then
  echo "FAIL  a patched run needs the message of its first error"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# ======================================================================
# Bench program
# ======================================================================

design=rtl
name=unchanged
if [ "$patch_file" != "-" ]; then
  name=$(basename "$patch_file" .patch)
  design="$work/rtl"
  cp -r rtl "$design"
  if ! patch -p1 -s -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
    echo "FAIL  $name: $(basename "$patch_file") does not apply to rtl/"
    exit 1
  fi
  if diff -rq rtl "$design" > /dev/null; then
    echo "FAIL  $name: the copy was not changed"
    exit 1
  fi
fi

start=$(date +%s)
if ! make --no-print-directory -s shift-reset-program \
       SHIFT_RESET_RTL="$design" SHIFT_RESET_PROGRAM="$work/program" > "$work/build.log" 2>&1 \
   || [ ! -x "$work/program/bench" ]; then
  echo "FAIL  $name: the bench did not build (see $work/build.log)"
  exit 1
fi
echo "      $name: bench built in $(( $(date +%s) - start )) s"

# ======================================================================
# Runs and verdicts
# ======================================================================

# $1 error line, $2 log: where the error fell against the shift, from the
# simulator's time stamp in picoseconds and the bench's own lines.
phase_of() {
  local stamp began ended
  stamp=$(echo "$1" | sed -n 's/^\[\([0-9]*\)\].*/\1/p')
  began=$(sed -n 's/.*shift from \([0-9.]*\) ns.*/\1/p' "$2")
  ended=$(sed -n 's/.*shift ended at \([0-9.]*\) ns.*/\1/p' "$2")
  if [ -z "$stamp" ] || [ -z "$began" ]; then
    echo "before the shift"
  elif [ -z "$ended" ] || [ "$(echo "$stamp / 1000 <= $ended" | bc)" -eq 1 ]; then
    echo "within the shift"
  else
    echo "after the shift"
  fi
}

# A failed assertion stops the simulator at once with a nonzero exit, so
# a run passes only with a zero exit, BENCH PASS and no error line at all.
# $1 plusargs, $2 period: one run and its verdict, 0 as required.
judge() {
  local plusargs=$1 period=$2 log start run_status seconds first passed
  log="$work/$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[=\/]/_/g'),period_$period.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$work/program/bench" $plusargs +period_ns="$period" > "$log" 2>&1
  run_status=$?
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  first=$(grep -m1 '^ERROR \|Assertion failed\|%Error\|%Fatal' "$log")
  passed=0
  if [ "$run_status" -eq 0 ] && grep -q '^BENCH PASS' "$log" && [ -z "$first" ]; then
    passed=1
  fi

  if [ "$patch_file" = "-" ]; then
    if [ $passed -eq 0 ]; then
      echo "FAIL  $plusargs at $period ns: the run did not pass (exit $run_status, see $log)"
      echo "      ${first:-no error line}"
      return 1
    fi
    echo "PASS  $plusargs at $period ns ($seconds s)"
    grep '^run .*: \(before\|after\) ' "$log" | sed 's/^/      /'
  elif [ $passed -eq 1 ] || [ -z "$first" ]; then
    echo "FAIL  $name $plusargs at $period ns: the run was not rejected (exit $run_status, see $log)"
    return 1
  elif ! echo "$first" | grep -q -- "$message"; then
    echo "FAIL  $name $plusargs at $period ns: rejected for another reason (see $log)"
    echo "      $first"
    return 1
  else
    echo "PASS  $name $plusargs at $period ns: rejected $(phase_of "$first" "$log") ($seconds s)"
    echo "      $first"
  fi
}

status=0
IFS=';' read -r -a run_list <<< "$runs"
for plusargs in "${run_list[@]}"; do
  for period in "$@"; do
    judge "$plusargs" "$period" || status=1
  done
done
exit $status
