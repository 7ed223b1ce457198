#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_negative.sh
# Clock and path reports must reject bad inputs
# ----------------------------------------------------------------------

# Arguments are make variables for both reports, such as
# REPORT_REVISION=eco or SIGNOFF_SPEF_DIR=DIR.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/reports/negative
rm -rf "$work"
mkdir -p "$work"

spef_dir=build/signoff/sova/parasitics
for argument in "$@"; do
  case $argument in
    SIGNOFF_SPEF_DIR=*) spef_dir=${argument#*=} ;;
    REPORT_REVISION=eco) spef_dir=build/signoff/sova_eco/parasitics ;;
  esac
done

# ======================================================================
# Bad inputs
# ======================================================================

# Limits that the routed trees exceed, in ns: clock tree slew, global
# skew of clk, gated to free branch offset, SRAM clock offset, ring leaf
# slew with spares and the margin on clock gate enables.
tight_slew=0.050
tight_skew=0.001
tight_branch=0.001
tight_sram=0.001
tight_ring=0.010
tight_gate=100.0

# Parasitics at the slow corner without the first net that has a load.
mkdir -p "$work/parasitics"
awk '
  /^\*D_NET / { block = $0 "\n"; inside = 1; next }
  inside && /^\*END/ {
    block = block $0 "\n"
    if (!dropped && block ~ /\n\*I [^\n]* I( |\n)/) { dropped = 1 } else { printf "%s", block }
    inside = 0
    next
  }
  inside { block = block $0 "\n"; next }
  { print }
  END { exit dropped ? 0 : 1 }
' "$spef_dir/ss_100C_1v60.spef" > "$work/parasitics/ss_100C_1v60.spef" \
  || { echo "FAIL  negative test: no loaded net in $spef_dir/ss_100C_1v60.spef"; exit 1; }
case $spef_dir in
  /*) ln -s "$spef_dir/ff_n40C_1v95.spef" "$work/parasitics/ff_n40C_1v95.spef" ;;
  *) ln -s "$root/$spef_dir/ff_n40C_1v95.spef" "$work/parasitics/ff_n40C_1v95.spef" ;;
esac

# Sign-off's report of the same layout with every setup slack of the
# functional mode at the slow corner 0.1 ns larger.
report=$(dirname "$spef_dir")/report.json
python3 - "$report" "$work/report.json" <<'END' \
  || { echo "FAIL  negative test: no setup items for func at ss_100C_1v60 in $report"; exit 1; }
import json
import re
import sys

report = json.load(open(sys.argv[1]))
changed = 0
for item in report["checks"]["slack"]["items"]:
    kind, mode, corner = item["name"].split("/")[:3]
    if kind in ("setup", "output_setup", "recovery") and mode == "func" and corner == "ss_100C_1v60":
        value = float(item["text"].split()[0])
        item["text"] = re.sub(r"^\S+", "%.5g" % (value + 0.1), item["text"])
        changed += 1
json.dump(report, open(sys.argv[2], "w"), indent=1)
sys.exit(0 if changed else 1)
END

# ======================================================================
# Checks
# ======================================================================

failures=0

# Runs make and expects it to fail; each later pattern must be in its log.
run_failing() {
  local label=$1
  shift
  log=$work/$label.log
  if make --no-print-directory "$@" > "$log" 2>&1; then
    echo "FAIL  negative test: $label passed (log $log)"
    failures=$((failures + 1))
  fi
}

expect_line() {
  local label=$1
  local pattern=$2
  local line
  line=$(grep -m1 -E "$pattern" "$log")
  if [ -n "$line" ]; then
    echo "PASS  negative test: $label rejected: $line"
  else
    echo "FAIL  negative test: $label without '$pattern' (log $log)"
    failures=$((failures + 1))
  fi
}

run_failing clock_limits clock-report "$@" REPORT_CORNERS=tt_025C_1v80 REPORT_DIR=$work/clock_limits \
  CLOCK_SLEW_LIMIT=$tight_slew SKEW_BOUND=$tight_skew BRANCH_BOUND=$tight_branch SRAM_BOUND=$tight_sram RING_SLEW_LIMIT=$tight_ring \
  GATE_MARGIN=$tight_gate LEAF_PATTERN='clkbuf_leaf_*'
expect_line clock_slew "^FAIL: .* slew [0-9.]+ ns at .*, over $tight_slew"
expect_line global_skew "^FAIL: clk global skew [0-9.]+ ns over its bound of $tight_skew ns"
expect_line branch_offset "^FAIL: gated and free branches of clk differ"
expect_line sram_offset "^FAIL: .*/clk[01] is [-+][0-9.]+ ns off its read-data registers"
expect_line ring_spare "^FAIL: ring_clk leaves with [0-9]+ more sinks"
expect_line gate_enable "^FAIL: .*: enable misses, setup [-0-9.]+ ns"
expect_line leaf_delay "^FAIL: .* clocks .*, which is no free register"

run_failing clock_parasitics clock-report "$@" REPORT_CORNERS=ss_100C_1v60 SIGNOFF_SPEF_DIR=$work/parasitics \
  REPORT_DIR=$work/clock_parasitics
expect_line clock_parasitics "^FAIL: .* does not match the layout"

run_failing paths_parasitics worst-paths "$@" SIGNOFF_SPEF_DIR=$work/parasitics WORST_RUNS=setup:func:ss_100C_1v60:12.12 \
  REPORT_DIR=$work/paths
expect_line paths_parasitics "^ERROR: .* does not match the layout"

run_failing paths_agreement worst-paths "$@" SIGNOFF_REPORT=$work/report.json WORST_RUNS=setup:func:ss_100C_1v60:12.12 \
  REPORT_DIR=$work/agreement
expect_line paths_agreement "^ERROR: worst setup slack [-0-9.]+ differs from sign-off's"

exit $((failures > 0))
