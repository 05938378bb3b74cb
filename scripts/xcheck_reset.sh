#!/usr/bin/env bash
# Four-state reset check of a netlist: LEVEL WORK DESIGN [PARTITION_DESIGN]
set -euo pipefail
CHECK="XCHECK"
source scripts/netlist_sim.sh
setup "$1" "$2"
level_netlists "$3" "${4:-}"

simulate xcheck_reset_tb || fail "$LEVEL, a control output stays unknown after reset"
echo "$CHECK PASS: $LEVEL"
