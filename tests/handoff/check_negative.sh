#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_negative.sh
# Constraints check must reject broken hand-off SDC
# ----------------------------------------------------------------------

set -u

usage="usage: check_negative.sh GOOD_SDC [handoff_sdc.py check options, without --sdc and --out]"
good=${1:?$usage}
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ======================================================================
# Bad inputs
# ======================================================================

# The helper sourced again, as the committed constraints do.
{ echo "source /opt/signoff/sdc.tcl"; cat "$good"; } > "$work/sourced.sdc"

# A command that only the helper defines.
{ cat "$good"; echo "set_input_delay 0.0 [at_mean_arrival clk] [get_ports chan_valid]"; } > "$work/helper_call.sdc"

# A budget on a port that the block does not have, which reads with a
# warning only.
{ cat "$good"; echo "set_output_delay 1.0 -clock [get_clocks {clk}] [get_ports {chan_missing}]"; } > "$work/unknown_port.sdc"

# The channelizer input budget 0.1 ns larger than the specification's.
sed '/set_input_delay 4\.8/s/set_input_delay 4\.8/set_input_delay 4.9/' "$good" > "$work/moved_budget.sdc"
cmp -s "$good" "$work/moved_budget.sdc" && { echo "FAIL  negative test: no 4.8 ns input delay in $good"; exit 1; }

# ======================================================================
# Checks
# ======================================================================

failures=0

run_check() {
  local label=$1
  python3 "$root/scripts/handoff_sdc.py" check --sdc "$work/$label.sdc" --out "$work/$label" "${options[@]}" \
    > "$work/$label.log" 2>&1
}

expect_failure() {
  local label=$1
  local expected=$2
  run_check "$label"
  local status=$?
  grep -E '^FAIL ' "$work/$label.log"
  if [ "$status" -ne 0 ] && grep -qE "^FAIL  $expected" "$work/$label.log"; then
    echo "PASS  negative test: $label rejected ($expected)"
  else
    echo "FAIL  negative test: $label gave exit $status without a failure of '$expected'"
    failures=$((failures + 1))
  fi
}

options=("$@")

cp "$good" "$work/good.sdc"
if run_check good; then
  echo "PASS  negative test: the good file passes"
else
  cat "$work/good.log"
  echo "FAIL  negative test: the good file fails"
  failures=$((failures + 1))
fi

expect_failure sourced "stand-alone: .*sources another file"
expect_failure helper_call "stand-alone: .*at_mean_arrival is not an object query"
expect_failure unknown_port "read "
expect_failure moved_budget "slacks "

exit $((failures > 0))
