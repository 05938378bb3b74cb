#!/usr/bin/env bash
# SRAM fault runs of the bench on the RTL: scripts/sram_faults.sh WORK
# Each case holds one read data bit of one SRAM wrapper through an MBIST run (fra_tb_sram_fault_tb).
# SRAM_FAULT_SWAP=1 builds a copy of the RTL with the instance names of ways 0 and 1 swapped, so
# that the bit is held in the other macro: the check's bad input.
set -euo pipefail

CHECK="SRAM FAULTS"
WORK=${1:?work folder}

fail() {
  echo "$CHECK FAIL: $*"
  exit 1
}

KIT_MODELS=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
MODELS=(
  $KIT_MODELS/sg13g2_stdcell/verilog/sg13g2_udp.v
  $KIT_MODELS/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $KIT_MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $KIT_MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $KIT_MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
for model in "${MODELS[@]}"; do
  [[ -f $model ]] || fail "no kit model $model"
done
command -v verilator >/dev/null || fail "no verilator"

rm -rf "$WORK"
mkdir -p "$WORK/rtl"
cp rtl/*.sv "$WORK/rtl/"
if [[ ${SRAM_FAULT_SWAP:-0} == 1 ]]; then
  sed -i 's/ u_way0 (/ u_way_swap (/; s/ u_way1 (/ u_way0 (/; s/ u_way_swap (/ u_way1 (/' "$WORK/rtl/fra_port.sv"
  grep -q "u_way_swap" "$WORK/rtl/fra_port.sv" && fail "ways not swapped in the copy"
fi

RTL=("$WORK/rtl/fra_secded_pkg.sv")
for file in $(ls "$WORK"/rtl/*.sv | sort); do
  [[ $file == "$WORK/rtl/fra_secded_pkg.sv" ]] || RTL+=("$file")
done
BENCH=(tb/fra_tb_model.sv tb/fra_tb_steps.sv tb/fra_tb_runs.sv tb/fra_tb_sram_fault.sv tb/fra_tb_flash.sv
       tb/fra_tb_master.sv tb/fra_tb_sequencer.sv tb/creamery_fra_tb.sv tb/fra_tb_sram_fault_tb.sv)

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module fra_tb_sram_fault_tb -Itb -CFLAGS -O0 \
  --Mdir "$WORK/obj" -o bench -j 4 "${MODELS[@]}" "${RTL[@]}" "${BENCH[@]}" \
  >"$WORK/build.log" 2>&1 || fail "fault bench does not build (see $WORK/build.log)"

# partition, SRAM (4 is the tag SRAM), bit, value
CASES=("0 0 0 0" "1 2 63 1" "2 4 0 1" "3 4 63 0" "3 1 63 0")
status=0
for entry in "${CASES[@]}"; do
  read -r partition sram bit value <<<"$entry"
  name="p${partition}_s${sram}_b${bit}_v${value}"
  timeout 600 "$WORK/obj/bench" +test=sram_fault +partition=$partition +sram=$sram +bit=$bit +stuck=$value \
    +verilator+quiet >"$WORK/$name.log" 2>&1 || true
  last=$(grep -E '^BENCH (PASS|FAIL)' "$WORK/$name.log" | tail -1)
  if [[ $last == "BENCH PASS" ]]; then
    echo "pass  partition $partition SRAM $sram bit $bit held at $value: $(grep -h -m1 'mbist_pass' "$WORK/$name.log" || true)"
  else
    echo "FAIL  partition $partition SRAM $sram bit $bit held at $value: ${last:-no verdict} (see $WORK/$name.log)"
    grep -h "ERROR" "$WORK/$name.log" | head -3
    status=1
  fi
done
[[ $status == 0 ]] || fail "a held read data bit was not reported on its own pass bit"
echo "$CHECK PASS: ${#CASES[@]} cases"
