#!/bin/bash
# ----------------------------------------------------------------------
# port_traces.sh
# Records or compares port traces of every bench run
# ----------------------------------------------------------------------
# usage: port_traces.sh record|compare BENCH_BINARY TRACE_DIR WORK_DIR

set -u
mode=$1
bench=$2
traces=$3
work=$4

mkdir -p "$work" "$traces"

# bench runs, as the design lists them
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench runs listed"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[=,]/_/g')
  trace=$work/$name.trace
  log=$work/$name.log
  rm -f "$trace"

  # a run that does not pass leaves no usable trace
  # shellcheck disable=SC2086
  if ! timeout 300 "$bench" $plusargs +period_ns=12.12 +trace_file="$trace" > "$log" 2>&1 \
     || ! grep -q '^BENCH PASS' "$log" || [ ! -s "$trace" ]; then
    echo "FAIL $name: the run did not pass (see $log)"
    failed=$((failed + 1))
    continue
  fi

  if [ "$mode" = record ]; then
    gzip -n -9 -c "$trace" > "$traces/$name.trace.gz"
    echo "RECORDED $name: $(wc -l < "$trace") edges"
    passed=$((passed + 1))
  elif [ ! -f "$traces/$name.trace.gz" ]; then
    echo "FAIL $name: no recorded trace"
    failed=$((failed + 1))
  elif first=$(zcat "$traces/$name.trace.gz" | cmp - "$trace" 2>&1); then
    echo "PASS $name: $(wc -l < "$trace") edges equal"
    passed=$((passed + 1))
  else
    line=$(echo "$first" | sed -n 's/.* line \([0-9]*\).*/\1/p')
    echo "FAIL $name: $first"
    if [ -n "$line" ]; then
      echo "  recorded: $(zcat "$traces/$name.trace.gz" | sed -n "${line}p")"
      echo "  now:      $(sed -n "${line}p" "$trace")"
    fi
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
