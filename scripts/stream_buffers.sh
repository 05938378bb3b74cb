#!/usr/bin/env bash
# A bench run with another LINE_BUFFERS: scripts/stream_buffers.sh COUNT WORK [TEST]
# The bench runs the block as delivered, so the partition's default is changed in a copy of the
# RTL in WORK, and one run (test=stream unless TEST names another) runs on it. Every run must end
# with BENCH PASS, and test=stream is also held to STREAM_LIMIT. STREAM_REUSE=1 runs a bench already
# built in WORK, and STREAM_LIMIT sets another bound (for the check's bad input).
set -euo pipefail

CHECK=STREAM
COUNT=${1:?line buffers}
WORK=${2:?work folder}
TEST=${3:-stream}
LIMIT=${STREAM_LIMIT:-0.8}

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

if [[ ${STREAM_REUSE:-0} == 1 && -x $WORK/obj/bench ]]; then
  build=0
else
  build=1
  rm -rf "$WORK"
fi
mkdir -p "$WORK/rtl"
cp rtl/*.sv "$WORK/rtl/"
sed -i "s/parameter int LINE_BUFFERS = [0-9]*/parameter int LINE_BUFFERS = $COUNT/" "$WORK/rtl/fra_port.sv"
grep -q "parameter int LINE_BUFFERS = $COUNT\$" "$WORK/rtl/fra_port.sv" || fail "LINE_BUFFERS not set in the copy"

RTL=("$WORK/rtl/fra_secded_pkg.sv")
for file in $(ls "$WORK"/rtl/*.sv | sort); do
  [[ $file == "$WORK/rtl/fra_secded_pkg.sv" ]] || RTL+=("$file")
done
BENCH=(tb/fra_tb_model.sv tb/fra_tb_steps.sv tb/fra_tb_runs.sv tb/fra_tb_sram_fault.sv tb/fra_tb_flash.sv tb/fra_tb_master.sv
       tb/fra_tb_sequencer.sv tb/creamery_fra_tb.sv)

[[ $build == 0 ]] || verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module creamery_fra_tb -Itb -CFLAGS -O0 \
  --Mdir "$WORK/obj" -o bench -j 4 "${MODELS[@]}" "${RTL[@]}" "${BENCH[@]}" \
  >"$WORK/build.log" 2>&1 || fail "bench does not build at LINE_BUFFERS = $COUNT (see $WORK/build.log)"

LOG=$WORK/$TEST.log
timeout 600 "$WORK/obj/bench" +test=$TEST +verilator+quiet >"$LOG" 2>&1 || true
last=$(grep -E '^BENCH (PASS|FAIL)' "$LOG" | tail -1)
if [[ $TEST != stream ]]; then
  grep -h '^FIGURE' "$LOG" || true
  grep -h -m 5 '^ERROR' "$LOG" || true
  [[ $last == "BENCH PASS" ]] || fail "test=$TEST at LINE_BUFFERS = $COUNT ended '${last:-without a verdict}'"
  echo "$CHECK PASS: LINE_BUFFERS = $COUNT, test=$TEST"
  exit 0
fi
[[ $last == "BENCH PASS" ]] || fail "test=stream at LINE_BUFFERS = $COUNT ended '${last:-without a verdict}'"
figure=$(sed -n 's/^.*FIGURE stream_beats_per_cycle \([0-9.]*\).*$/\1/p' "$WORK/stream.log" | tail -1)
[[ -n $figure ]] || fail "no stream_beats_per_cycle figure in $WORK/stream.log"
awk -v value="$figure" -v limit="$LIMIT" 'BEGIN { exit !(value >= limit) }' ||
  fail "stream_beats_per_cycle $figure at LINE_BUFFERS = $COUNT, at least $LIMIT"
grep -h "lines after detection" "$WORK/stream.log"
echo "$CHECK PASS: LINE_BUFFERS = $COUNT, stream_beats_per_cycle $figure, at least $LIMIT"
