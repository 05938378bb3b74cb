#!/usr/bin/env bash
# Chain tables of the test description from the top's and the partition's database: WORK TOP PARTITION OUTPUT
set -euo pipefail
CHECK="TEST DOC"
source scripts/netlist_sim.sh
setup creamery_fra "$1"
level_netlists "$2" "$3"

python3 scripts/scan_chains.py --top creamery_fra --netlist "${NETLISTS[@]}" \
  --models "$CELL_MODEL" "${SRAM_MODELS[@]}" --chains 28 --own-chains 4 --max-length 450 \
  --rst "$4" --source "$2 and $3" || fail "chains missed their targets, $4 not to be used"
echo "$CHECK: $4 written"
