#!/bin/sh
# ----------------------------------------------------------------------
# simulate.sh
# Four-state simulation of a file list
# ----------------------------------------------------------------------

# Usage: simulate.sh FILE_LIST TOP LOG
# Exits 0 only when the run ends without an error or failed assertion.
exec poppy sim -f "$1" --top "$2" --seed 1 -nospecify --threads 2 --build-threads 2 > "$3" 2>&1
