#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_negative.sh
# Floorplan check must reject a rotated SRAM
# ----------------------------------------------------------------------

set -u

placed=${1:?usage: check_negative.sh PLACED.odb|PLACED.def [config.mk]}
root=$(cd "$(dirname "$0")/../.." && pwd)
config=${2:-$root/flow/config.mk}
tool=${OPENROAD_EXE:-openroad}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ======================================================================
# Bad input
# ======================================================================

# A copy of the placed design with the first SRAM turned by 90 degrees.
case $placed in
  *.def)
    bad=$work/rotated.def
    awk '!done && / sky130_sram_/ && /\) (N|FS) ;/ { sub(/\) (N|FS) ;/, ") W ;"); done = 1 } { print }' \
      "$placed" > "$bad"
    cmp -s "$placed" "$bad" && { echo "FAIL  negative test: no SRAM to rotate in $placed"; exit 1; }
    ;;
  *)
    bad=$work/rotated.odb
    cat > "$work/rotate.tcl" <<TCL
read_db $placed
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    set status [\$inst getPlacementStatus]
    \$inst setPlacementStatus PLACED
    \$inst setOrient R90
    \$inst setPlacementStatus \$status
    puts "rotated [\$inst getName]"
    break
  }
}
write_db $bad
TCL
    "$tool" -no_init -exit "$work/rotate.tcl" > "$work/rotate.log" 2>&1
    grep -q '^rotated ' "$work/rotate.log" || { echo "FAIL  negative test: no SRAM to rotate in $placed"; exit 1; }
    ;;
esac

# ======================================================================
# Check
# ======================================================================

CHECK_DB=$bad CHECK_CONFIG=$config "$tool" -no_init -exit "$root/scripts/check_floorplan.tcl" \
  > "$work/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/check.log"

if [ "$status" -ne 0 ] && grep -q '^FAIL  macro_orientation' "$work/check.log"; then
  echo "PASS  negative test: the rotated SRAM was rejected (exit $status)"
  exit 0
fi
echo "FAIL  negative test: the check accepted a rotated SRAM (exit $status)"
exit 1
