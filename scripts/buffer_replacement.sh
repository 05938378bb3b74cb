#!/usr/bin/env bash
# Line-buffer replacement with the cache disabled, on the RTL: scripts/buffer_replacement.sh WORK
# BUFFER_MUTANT=26 or 91 builds a copy of the RTL with that sign-off mutant of the line buffers' read
# state applied, the check's bad input.
set -euo pipefail

CHECK="BUFFER REPLACEMENT"
WORK=${1:?work folder}
MUTANT=${BUFFER_MUTANT:-}
CASES=12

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
BUFFERS="$WORK/rtl/fra_port_line_buffers.sv"

# replace FROM TO: one literal edit of the line buffers' copy, which must match exactly once
replace() {
  local count
  count=$(grep -cF -- "$1" "$BUFFERS" || true)
  [[ $count == 1 ]] || fail "mutant $MUTANT: '$1' found $count times in the copy, expected once"
  FROM="$1" TO="$2" perl -0pi -e 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$BUFFERS"
  grep -qF -- "$2" "$BUFFERS" || fail "mutant $MUTANT: edit to '$2' not applied"
}

# Mutant 26 holds bit 27 of the read-state choices at 1, which is older[0][3] in the choice for a
# taken beat. Mutant 91 inverts the condition that clears unread[0] with the cache disabled, in the
# choice for a beat not taken only.
case "$MUTANT" in
  "") ;;
  26)
    replace ".choices ({after_edge(beat_read_taken), after_edge(beat_read_other)})," \
            ".choices ({after_edge(beat_read_taken), after_edge(beat_read_other)} | (48'd1 << 27)),"
    ;;
  91)
    replace "function automatic read_state_t after_edge(input logic read);" \
            "function automatic read_state_t after_edge(input logic read, input logic invert_first);"
    replace "        if (read && beat_match[n]) begin" \
            "        if ((read && beat_match[n]) != (invert_first && n == 0)) begin"
    replace ".choices ({after_edge(beat_read_taken), after_edge(beat_read_other)})," \
            ".choices ({after_edge(beat_read_taken, 1'b0), after_edge(beat_read_other, 1'b1)}),"
    ;;
  *) fail "no mutant $MUTANT (26 or 91)" ;;
esac
if [[ -n $MUTANT ]]; then
  cmp -s rtl/fra_port_line_buffers.sv "$BUFFERS" && fail "mutant $MUTANT left the copy unchanged"
  diff rtl/fra_port_line_buffers.sv "$BUFFERS" >"$WORK/mutant.diff" || true
  echo "mutant $MUTANT applied to the copy ($(grep -c '^>' "$WORK/mutant.diff") lines changed)"
fi

RTL=("$WORK/rtl/fra_secded_pkg.sv")
for file in $(ls "$WORK"/rtl/*.sv | sort); do
  [[ $file == "$WORK/rtl/fra_secded_pkg.sv" ]] || RTL+=("$file")
done
BENCH=(tb/fra_tb_model.sv tb/fra_tb_steps.sv tb/fra_tb_runs.sv tb/fra_tb_flash.sv tb/fra_tb_master.sv
       tb/fra_tb_sequencer.sv scripts/buffer_replacement_tb.sv)

timeout 240 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module buffer_replacement_tb -Itb -CFLAGS -O0 \
  --Mdir "$WORK/obj" -o bench -j 3 "${MODELS[@]}" "${RTL[@]}" "${BENCH[@]}" \
  >"$WORK/build.log" 2>&1 || fail "bench does not build (see $WORK/build.log)"

status=0
timeout 60 "$WORK/obj/bench" +verilator+quiet >"$WORK/run.log" 2>&1 || status=$?
[[ $status != 124 ]] || fail "bench timed out after 60 s (see $WORK/run.log)"
[[ $status == 0 ]] || fail "bench ended with status $status (see $WORK/run.log)"
grep -E '^BUFFER CASE (PASS|FAIL)' "$WORK/run.log" || true
count=$(grep -cE '^BUFFER CASE (PASS|FAIL)' "$WORK/run.log" || true)
summary=$(grep -E "^$CHECK (PASS|FAIL)" "$WORK/run.log" | tail -1 || true)
[[ $count == "$CASES" ]] || fail "$count of $CASES cases ended (see $WORK/run.log)"
[[ -n $summary ]] || fail "no summary line (see $WORK/run.log)"
[[ $summary == "$CHECK PASS"* ]] || fail "${summary#"$CHECK FAIL: "}"
echo "$summary"
