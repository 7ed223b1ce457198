#!/bin/bash
# ----------------------------------------------------------------------
# run_proofs.sh
# Runs window proof tasks and judges each result
# ----------------------------------------------------------------------
# usage: run_proofs.sh pass|fail WORK_DIR LIMIT_SECONDS TASK...

set -u
expect=$1
work=$(mkdir -p "$2" && cd "$2" && pwd)
limit=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)

case $expect in
  pass) wanted=PASS ;;
  fail) wanted=FAIL ;;
  *) echo "expected result must be pass or fail"; echo "0 passed, 1 failed"; exit 1 ;;
esac

if [ $# -eq 0 ]; then
  echo "no proof tasks given"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for task in "$@"; do
  log=$work/$task.log
  start=$(date +%s%N)
  # the proof files are named relative to the task file
  (cd "$here" && timeout "$limit" sby -f -d "$work/$task" windows.sby "$task") > "$log" 2>&1
  status=$?
  tenths=$((($(date +%s%N) - start) / 100000000))

  # A run that times out is undecided and one without a verdict is an
  # error. Neither counts as the result wanted.
  result=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$log" | tail -1)
  if [ $status -eq 124 ] || [ "$result" = UNKNOWN ]; then
    result=UNDECIDED
  elif [ -z "$result" ]; then
    result=ERROR
  fi

  if [ "$result" = "$wanted" ]; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%s %-26s %-9s %5d.%d s\n' "$verdict" "$task" "$result" $((tenths / 10)) $((tenths % 10))
done

echo "$passed passed, $failed failed"
test $failed -eq 0
