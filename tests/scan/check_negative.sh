#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_negative.sh
# Scan shift check must reject a broken chain
# ----------------------------------------------------------------------

set -u

usage="usage: check_negative.sh NETLIST CHAINS --simulator SCRIPT [scan_shift.py options]"
netlist=${1:?$usage}
chains=${2:?$usage}
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Chain 1 is tampered with, ten flops in.
chain=1
position=10

# ======================================================================
# Bad inputs
# ======================================================================

# A record with two neighbouring flops of the chain swapped.
awk -F'\t' -v OFS='\t' -v chain=$chain -v first=$position '
  NR > 1 && $1 == chain && $2 == first     { name[0] = $6 }
  NR > 1 && $1 == chain && $2 == first + 1 { name[1] = $6 }
  { line[NR] = $0 }
  END {
    for (row = 1; row <= NR; row++) {
      count = split(line[row], field, "\t")
      if (row > 1 && field[1] == chain && field[2] == first)     field[6] = name[1]
      if (row > 1 && field[1] == chain && field[2] == first + 1) field[6] = name[0]
      out = field[1]
      for (column = 2; column <= count; column++) out = out OFS field[column]
      print out
    }
  }
' "$chains" > "$work/swapped.tsv"

# A netlist in which the scan input of one flop is left open.
victim=$(awk -F'\t' -v chain=$chain -v first=$position '$1 == chain && $2 == first + 5 { print $6 }' "$chains" \
  | sed 's/\\//g')
VICTIM=$victim awk '
  /^ *sky130_/ && index($0, "\\" ENVIRON["VICTIM"] " ") { inside = 1 }
  inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD()"); inside = 0; opened = 1 }
  inside && /\);$/ { inside = 0 }
  { print }
  END { exit opened ? 0 : 1 }
' "$netlist" > "$work/open.v" || { echo "FAIL  negative test: no scan input of $victim in $netlist"; exit 1; }

# ======================================================================
# Checks
# ======================================================================

failures=0

expect_failure() {
  local label=$1
  shift
  python3 "$root/scripts/scan_shift.py" --out "$work/$label" "$@" > "$work/$label.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) ' "$work/$label.log"
  local failed_chains
  failed_chains=$(grep -E '^FAIL  chain ' "$work/$label.log" | awk '{ print $3 }' | tr '\n' ' ')
  if [ "$status" -ne 0 ] && [ "$failed_chains" = "$chain " ]; then
    echo "PASS  negative test: $label rejected on chain $chain alone"
  else
    echo "FAIL  negative test: $label gave exit $status, failing chains '$failed_chains'"
    failures=$((failures + 1))
  fi
}

expect_failure swapped_record --netlist "$netlist" --chains "$work/swapped.tsv" "$@"
expect_failure open_scan_input --netlist "$work/open.v" --chains "$chains" "$@"

exit $((failures > 0))
