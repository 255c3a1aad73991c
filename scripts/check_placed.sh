#!/bin/sh
# Usage: scripts/check_placed.sh LEVEL ODB LOG [EXTRA_LIBS]
set -u
level=$1
odb=$2
log=$3
status=0
: > "$log"
for mode in func shift; do
  LEVEL=$level MODE=$mode ODB=$odb EXTRA_LIBS="${4:-}" PROJECT_ROOT=$(pwd) \
    openroad -no_splash -exit scripts/check_placed.tcl > "$log.$mode" 2>&1 || status=1
  # Library warnings come before the constraints and are not findings.
  sed -n '/^CONSTRAINTS FOLLOW/,$p' "$log.$mode" >> "$log"
  if ! grep -q "^checked [0-9]* instances" "$log.$mode"; then
    echo "$level $mode: the check did not finish"
    status=1
  fi
done

# Findings: unconstrained endpoints, constraints that match nothing, unclocked
# registers, illegal or loose macros and unconnected supply pins.
if grep -E "^FINDING|not found|STA-[0-9]+|^\[ERROR|^Error" "$log" | head -40 | grep .; then
  status=1
fi
if [ "$status" -ne 0 ]; then
  echo "CHECK FAIL $level placed design"
  exit 1
fi
echo "CHECK PASS $level placed design"
