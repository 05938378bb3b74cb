#!/usr/bin/env bash
# Sequential equivalence of the partition's RTL with the RTL of another revision:
#   scripts/rtl_equiv.sh REVISION WORK [RTL_FOLDER]
# EQUIV_GOLD_EDITS names sed scripts of later behaviour changes, applied to REVISION's copy first.
# Both designs are read with Yosys's SystemVerilog front end, flattened to fra_port, and matched
# register by register and net by net (equiv_make, equiv_simple and equiv_induct, two cycles deep).
# The SRAM macros stay black boxes whose pins become ports of both designs; their port lists are read
# from the kit's Verilog models at run time. The kit's clock gate and clock mux cells are modelled
# here as gates (CLK & (GATE | SCE), and a mux), so that a clock gate's enable is compared as part of
# its gated clock. Every equivalence point must be proven; an unproven one, a read error or a missing
# tool is a failure.
set -euo pipefail

CHECK="RTL EQUIV"
REVISION=${1:?revision}
WORK=${2:?work folder}
GATE_RTL=${3:-rtl}

fail() {
  echo "$CHECK FAIL: $*"
  exit 1
}

command -v yosys >/dev/null || fail "no yosys"
command -v git >/dev/null || fail "no git"
KIT_SRAM=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MACROS=(RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist)
for macro in "${MACROS[@]}"; do
  [[ -f $KIT_SRAM/$macro.v ]] || fail "no kit model $KIT_SRAM/$macro.v"
done
[[ -f $GATE_RTL/fra_port.sv ]] || fail "no $GATE_RTL/fra_port.sv"

rm -rf "$WORK"
mkdir -p "$WORK/gold"
git rev-parse --verify --quiet "$REVISION^{commit}" >/dev/null || fail "no revision $REVISION"
git archive "$REVISION" rtl | tar -x -C "$WORK/gold" || fail "rtl of $REVISION not read"
[[ -f $WORK/gold/rtl/fra_port.sv ]] || fail "no fra_port.sv at $REVISION"

# Changes of behaviour made since that revision, applied to its copy as sed scripts, so that the
# proof covers the rest
for edits in ${EQUIV_GOLD_EDITS:-}; do
  [[ -f $edits ]] || fail "no edit script $edits"
  target=$WORK/gold/rtl/$(sed -nE '1s/^# file: *//p' "$edits")
  [[ -f $target ]] || fail "$edits names no file of $REVISION"
  cp "$target" "$target.before"
  sed -i -f "$edits" "$target"
  expected=$(sed -nE '2s/^# changed lines: *//p' "$edits")
  changed=$(diff "$target.before" "$target" | grep -c '^>' || true)
  [[ $changed == "$expected" ]] || fail "$edits changed $changed lines of $target, not $expected"
  rm "$target.before"
done

# Black boxes of the SRAM macros, with the pins of the kit's models, and the two cell models
{
  for macro in "${MACROS[@]}"; do
    ports=$(sed -nE 's/^\s*(input|output)\s*(\[[^]]+\])?\s*([A-Za-z_0-9]+)\s*;.*/\1 \2 \3/p' "$KIT_SRAM/$macro.v" | paste -sd, -)
    [[ -n $ports ]] || fail "no ports read from $macro.v"
    echo "(* blackbox *) module $macro ($ports);"
    echo "endmodule"
  done
  echo "module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);"
  echo "  assign GCLK = CLK & (GATE | SCE);"
  echo "endmodule"
  echo "module sg13g2_mux2_2 (input A0, input A1, input S, output X);"
  echo "  assign X = S ? A1 : A0;"
  echo "endmodule"
} >"$WORK/cells.sv"

sources() {
  local folder=$1
  echo "$folder/fra_secded_pkg.sv"
  ls "$folder"/*.sv | grep -v -e '/fra_secded_pkg\.sv$' -e '/creamery_fra\.sv$'
}

read_design() {
  local name=$1 folder=$2
  echo "read_slang --top fra_port $WORK/cells.sv $(sources "$folder" | tr '\n' ' ')"
  echo "hierarchy -top fra_port"
  echo "proc; flatten; opt_clean"
  echo "expose -evert t:RM_IHPSG13*"
  echo "rename fra_port $name"
  echo "design -stash $name"
}

{
  read_design gold "$WORK/gold/rtl"
  read_design gate "$GATE_RTL"
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "memory_map"
  echo "async2sync"
  echo "dffunmap"
  echo "opt -fast"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple -seq 2"
  echo "equiv_induct -seq 2"
  echo "equiv_status -assert"
} >"$WORK/equiv.ys"

if ! yosys -q -l "$WORK/equiv.log" "$WORK/equiv.ys" >"$WORK/yosys.out" 2>&1; then
  grep -E "ERROR|Unproven" "$WORK/equiv.log" | head -5
  fail "fra_port of $GATE_RTL is not proven equivalent to $REVISION (log $WORK/equiv.log)"
fi
summary=$(grep -E "Of those cells [0-9]+ are proven and 0 are unproven" "$WORK/equiv.log" | tail -1)
grep -q "Equivalence successfully proven" "$WORK/equiv.log" || fail "no proof line in $WORK/equiv.log"
[[ -n $summary ]] || fail "no count of proven points in $WORK/equiv.log"
proven=$(sed -E 's/.*Of those cells ([0-9]+) are proven.*/\1/' <<<"$summary")
[[ $proven -gt 1000 ]] || fail "only $proven equivalence points"
echo "$CHECK PASS: fra_port of $GATE_RTL equals $REVISION's, $proven equivalence points proven"
