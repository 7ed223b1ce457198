#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_cut_drop.sh
# Bench runs that must reach the dropping cut
# ----------------------------------------------------------------------
# usage: run_cut_drop.sh PROGRAM WORK_DIR "PLUSARGS" PERIOD_NS...
# exit 0: every run passed and reached the branch; 2: every run passed
# and one or more did not reach it; 1: a run failed, hung or printed no
# count.

set -u

program=$1
work=$(realpath -m "$2")
plusargs=$3
shift 3

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

if [ ! -x "$program" ]; then
  echo "FAIL  no bench program at $program"
  exit 1
fi
if [ $# -eq 0 ]; then
  echo "FAIL  no period given"
  exit 1
fi
mkdir -p "$work"

status=0
for period in "$@"; do
  log="$work/$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[=\/]/_/g'),period_$period.log"
  # shellcheck disable=SC2086
  timeout 120 "$program" $plusargs +period_ns="$period" > "$log" 2>&1
  run_status=$?
  total=$(sed -n 's/^CUT DROP total \([0-9][0-9]*\)$/\1/p' "$log")

  # Bench verdict first, then the count
  if [ "$run_status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL\|Assertion failed' "$log"; then
    echo "FAIL  $plusargs at $period ns: the run did not pass (exit $run_status, see $log)"
    status=1
  elif [ -z "$total" ]; then
    echo "FAIL  $plusargs at $period ns: no count was printed (see $log)"
    status=1
  elif [ "$total" -eq 0 ]; then
    echo "FAIL  $plusargs at $period ns: the dropping cut was not reached"
    [ "$status" -eq 0 ] && status=2
  else
    echo "PASS  $plusargs at $period ns: dropping cuts $total, $(grep -m1 'beats compared' "$log" | sed 's/^run [^:]*: //')"
    grep '^CUT DROP [0-9]' "$log" | sed 's/^/      /'
  fi
done
exit $status
