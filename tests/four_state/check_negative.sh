#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_negative.sh
# Four-state check must reject an output without reset
# ----------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ======================================================================
# Bad input
# ======================================================================

# A copy of the RTL in which soft_last keeps no reset value.
cp "$root/design.json" "$work/design.json"
cp -r "$root/rtl" "$work/rtl"
awk '
  !done && /if \(!rst_n\)/ { inside = 1 }
  inside && /soft_last *<= *1.b0;/ { inside = 0; done = 1; next }
  { print }
  END { exit done ? 0 : 1 }
' "$root/rtl/soft_stream.sv" > "$work/rtl/soft_stream.sv" \
  || { echo "FAIL  negative test: no reset of soft_last in rtl/soft_stream.sv"; exit 1; }

# ======================================================================
# Check
# ======================================================================

python3 "$root/scripts/four_state.py" --design "$work/design.json" --out "$work/run" "$@" > "$work/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/check.log"

failed_items=$(grep -E '^FAIL  ' "$work/check.log" | awk '{ print $3 }' | sort -u | tr '\n' ' ')
if [ "$status" -ne 0 ] && [ "$failed_items" = "soft_last: " ]; then
  echo "PASS  negative test: soft_last without reset was rejected (exit $status)"
  exit 0
fi
echo "FAIL  negative test: exit $status, failing items '$failed_items'"
exit 1
