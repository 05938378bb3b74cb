#!/usr/bin/env bash
# Scan shift through every chain of a netlist: LEVEL WORK DESIGN [PARTITION_DESIGN]
set -euo pipefail
CHECK="SCAN SHIFT"
source scripts/netlist_sim.sh
setup "$1" "$2"
level_netlists "$3" "${4:-}"

# Chains from the netlist: six in each partition, four of the top's own
if [[ $LEVEL == creamery_fra ]]; then
  chains=28
  own=4
else
  chains=6
  own=6
fi
traced=0
python3 scripts/scan_chains.py --top "$LEVEL" --netlist "${NETLISTS[@]}" \
  --models "$CELL_MODEL" "${SRAM_MODELS[@]}" --chains "$chains" --own-chains "$own" --max-length 450 \
  --lengths "$WORK/chains.mem" --report "$WORK/chains.txt" || traced=1
[[ -s $WORK/chains.mem ]] || fail "no chain read from the netlist"

# Shift mode: test_mode and scan_en high, scan_clk at 40 ns at the top, clk at 40 ns in the partition
shifted=0
simulate scan_shift_tb "+chains=$WORK/chains.mem" || shifted=1

if [[ $traced -ne 0 || $shifted -ne 0 ]]; then
  echo "$CHECK FAIL: $LEVEL, chains $([[ $traced -eq 0 ]] && echo held || echo missed) their targets," \
    "shift $([[ $shifted -eq 0 ]] && echo passed || echo failed)"
  exit 1
fi
echo "$CHECK PASS: $LEVEL, $chains chains"
