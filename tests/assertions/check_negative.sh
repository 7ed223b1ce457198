#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_negative.sh
# Each bench assertion must reject its mutant
# ----------------------------------------------------------------------
# usage: check_negative.sh [WORK_DIR]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-$root/build/asserts/negative}")
cd "$root" || exit 1

# Mutant, the assertion that must reject it, and the bench runs that
# reach the changed state.
cases=(
  "stream_busy_never_set    stream_busy_while_offered    +test=workload"
  "pending_two_stuck        survivor_rule_three_untraced +test=long_short"
  "symbols_odd_every_cycle  symbols_odd_held             +test=stalls +seed=1;+test=hypotheses +seed=3"
  "write_enable_never_reset survivor_write_off_in_reset  +test=ring_reset"
  "port_gate_select_only    deselected_edge_follows      +test=workload"
  "port_gate_shut_in_reset  reset_edge_passes            +test=workload"
  "port_gate_always_open    idle_edge_blocked            +test=workload"
)

rm -rf "$work"
mkdir -p "$work"

# ======================================================================
# Bench programs
# ======================================================================

# $1 name, $2 patch or empty: a copy of the RTL and the bench built on it
build() {
  mkdir -p "$work/$1"
  cp -r "$root/rtl" "$work/$1/rtl"
  if [ -n "$2" ] && ! patch -p1 -s -d "$work/$1" < "$2" > "$work/$1/patch.log" 2>&1; then
    echo "FAIL  $1: $(basename "$2") does not apply to rtl/"
    return 1
  fi
  if ! make --no-print-directory -s -C "$root" assertions-program \
         ASSERTIONS_RTL="$work/$1/rtl" ASSERTIONS_PROGRAM="$work/$1/program" > "$work/$1/build.log" 2>&1 \
     || [ ! -x "$work/$1/program/bench" ]; then
    echo "FAIL  $1: the bench did not build (see $work/$1/build.log)"
    return 1
  fi
}

# $1 name, $2 plusargs: runs the bench and leaves its log name in $log
run() {
  log="$work/$1/$(echo "$2" | sed 's/^+//; s/ +/,/g').log"
  # shellcheck disable=SC2086
  timeout 300 "$work/$1/program/bench" $2 +period_ns=12.12 > "$log" 2>&1
}

# $1 a line of cases: its runs, separated by semicolons
runs_of() {
  echo "$1" | awk '{ $1 = ""; $2 = ""; sub(/^ +/, ""); print }'
}

failed=0

# ======================================================================
# Unchanged RTL
# ======================================================================

# Every listed run must pass without a mutant, so that a failure below
# comes from the mutant alone.
declare -A done_runs=()
if build unchanged ""; then
  for entry in "${cases[@]}"; do
    IFS=';' read -r -a runs <<< "$(runs_of "$entry")"
    for plusargs in "${runs[@]}"; do
      [ -n "${done_runs[$plusargs]:-}" ] && continue
      done_runs[$plusargs]=1
      if run unchanged "$plusargs" && grep -q '^BENCH PASS' "$log" && ! grep -q 'Assertion failed' "$log"; then
        echo "PASS  unchanged $plusargs: BENCH PASS"
      else
        echo "FAIL  unchanged $plusargs: the run did not pass (see $log)"
        failed=$((failed + 1))
      fi
    done
  done
else
  failed=$((failed + 1))
fi

# ======================================================================
# SRAM port checks reached
# ======================================================================

# The workload must take every one of the sixteen macro ports through the
# check, and every access but a last one must have been judged.
sram_ports=16
log="$work/unchanged/test=workload.log"
reached=$(awk '/^SRAM PORT / && $5 > 0 && $7 >= $5 - 1 { count++ } END { print count + 0 }' "$log" 2>/dev/null)
if [ "${reached:-0}" -eq "$sram_ports" ]; then
  echo "PASS  unchanged +test=workload: $reached SRAM ports checked"
else
  echo "FAIL  unchanged +test=workload: ${reached:-0} of $sram_ports SRAM ports checked (see $log)"
  failed=$((failed + 1))
fi

# ======================================================================
# Mutants
# ======================================================================

for entry in "${cases[@]}"; do
  read -r name assertion _ <<< "$entry"
  IFS=';' read -r -a runs <<< "$(runs_of "$entry")"
  if ! build "$name" "$root/tests/assertions/$name.patch"; then
    failed=$((failed + 1))
    continue
  fi
  for plusargs in "${runs[@]}"; do
    run "$name" "$plusargs"
    status=$?
    message=$(grep -m1 "Assertion failed in [^:]*\.$assertion:" "$log")
    if [ "$status" -ne 0 ] && [ -n "$message" ] && ! grep -q '^BENCH PASS' "$log"; then
      echo "PASS  $name $plusargs: rejected (exit $status)"
      echo "      ${message#*%Error: }"
    else
      echo "FAIL  $name $plusargs: exit $status without a failure of $assertion (see $log)"
      failed=$((failed + 1))
    fi
  done
done

echo "$failed failed"
[ "$failed" -eq 0 ]
