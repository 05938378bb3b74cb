#!/usr/bin/env bash
# MBIST run on a netlist, then the stuck read data cases on the top: LEVEL WORK DESIGN [PARTITION_DESIGN]
set -euo pipefail
CHECK="MBIST"
source scripts/netlist_sim.sh
setup "$1" "$2"
level_netlists "$3" "${4:-}"

simulate mbist_tb || fail "$LEVEL"
echo "$CHECK PASS: $LEVEL"
[[ $LEVEL == creamery_fra ]] || exit 0

# partition, SRAM (4 for the tag SRAM), bit, stuck value; the same cases as the testbench's
# sram_fault runs
FAULTS=(
  "0 0 0 0"
  "1 2 63 1"
  "2 4 0 1"
  "3 4 63 0"
  "3 1 63 0"
)
clean_cycles=$(sed -n 's/^FIGURE mbist_cycles //p' "$WORK/sim.log")
[[ -n $clean_cycles ]] || fail "no mbist_cycles figure from the clean run"
failed=0
for fault in "${FAULTS[@]}"; do
  read -r partition sram bit stuck <<<"$fault"
  run_bench "$WORK/fault_${partition}_${sram}_${bit}_${stuck}.log" "+partition=$partition" "+sram=$sram" \
    "+bit=$bit" "+stuck=$stuck" "+clean_cycles=$clean_cycles" || failed=1
done
[[ $failed -eq 0 ]] || fail "$LEVEL, a stuck read data bit was not reported on its own pass bit"
echo "$CHECK PASS: $LEVEL, ${#FAULTS[@]} stuck read data cases"
