#!/usr/bin/env bash
# MBIST run on a netlist: LEVEL WORK DESIGN [PARTITION_DESIGN]
set -euo pipefail
CHECK="MBIST"
source scripts/netlist_sim.sh
setup "$1" "$2"
level_netlists "$3" "${4:-}"

simulate mbist_tb || fail "$LEVEL"
echo "$CHECK PASS: $LEVEL"
