# Steps shared by the netlist checks, which set CHECK to their name before sourcing this file

KIT_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref
CELL_MODEL=$KIT_MODELS/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PRIMITIVES=$KIT_MODELS/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS=(
  $KIT_MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $KIT_MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $KIT_MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
SIM_TIMEOUT=${SIM_TIMEOUT:-1800}

fail() {
  echo "$CHECK FAIL: $*"
  exit 1
}

# Level and work folder
setup() {
  LEVEL=$1
  WORK=$2
  case $LEVEL in
    fra_port) TOP=0 ;;
    creamery_fra) TOP=1 ;;
    *) fail "unknown level $LEVEL" ;;
  esac
  [[ -n ${PDK_ROOT:-} && -f $CELL_MODEL ]] || fail "no cell models under PDK_ROOT=${PDK_ROOT:-}"
  for model in "${SRAM_MODELS[@]}"; do
    [[ -f $model ]] || fail "no SRAM model $model"
  done
  rm -rf "$WORK"
  mkdir -p "$WORK"
}

# A netlist as given, or written from a database
netlist_of() {
  local design=$1
  local output=$2
  [[ -f $design ]] || fail "$design not found"
  case $design in
    *.odb)
      NETLIST_ODB=$design NETLIST_FILE=$output timeout 900 \
        openroad -exit -no_init -threads 4 scripts/write_netlist.tcl >"$output.log" 2>&1 \
        || fail "no netlist written from $design (see $output.log)"
      ;;
    *.v)
      cp "$design" "$output"
      ;;
    *)
      fail "$design is neither a database (.odb) nor a netlist (.v)"
      ;;
  esac
  [[ -s $output ]] || fail "empty netlist from $design"
  echo "$CHECK: $output from $design"
}

# The netlists of the level, the partition's under the top
level_netlists() {
  local design=$1
  local partition=${2:-}
  NETLISTS=("$WORK/$LEVEL.v")
  netlist_of "$design" "$WORK/$LEVEL.v"
  if [[ $LEVEL == creamery_fra ]]; then
    [[ -n $partition ]] || fail "the top needs the partition's database or netlist"
    netlist_of "$partition" "$WORK/fra_port.v"
    NETLISTS+=("$WORK/fra_port.v")
  fi
}

# Cell models with a flop delay
# With the kit's zero-delay models, Icarus lets a flop behind a longer clock path sample its
# neighbour's new Q at the same edge, and a shift loses bits. A 10 ps delay on the state of every
# flop keeps each capture ahead of the change.
cell_models() {
  sed -E 's/^(\s*)(ihp_dff\w*) \(/\1\2 #(0.01) (/' "$CELL_MODEL" >"$WORK/sg13g2_stdcell_delayed.v"
  grep -q '#(0.01)' "$WORK/sg13g2_stdcell_delayed.v" || fail "no flop found in $CELL_MODEL"
}

# Compile a testbench
compile_bench() {
  local bench=$1
  local status
  cell_models
  set +e
  iverilog -g2012 -DFUNCTIONAL -o "$WORK/sim.vvp" -s "$bench" -P "$bench.TOP=$TOP" \
    "scripts/$bench.sv" scripts/netlist_harness.sv "${NETLISTS[@]}" \
    "$WORK/sg13g2_stdcell_delayed.v" "$PRIMITIVES" "${SRAM_MODELS[@]}" 2>&1 \
    | grep -v 'sorry: ifnone with an edge-sensitive path' >"$WORK/compile.log"
  status=${PIPESTATUS[0]}
  set -e
  cat "$WORK/compile.log"
  [[ $status -eq 0 ]] || fail "$bench did not compile"
}

# Run the compiled testbench into a log, which must hold the check's PASS line
run_bench() {
  local log=$1
  shift
  local status
  set +e
  timeout "$SIM_TIMEOUT" vvp -n "$WORK/sim.vvp" "$@" >"$log" 2>&1
  status=$?
  set -e
  grep -v '\$finish called' "$log" || true
  [[ $status -ne 124 ]] || fail "the simulation stopped after $SIM_TIMEOUT s"
  [[ $status -eq 0 ]] || fail "the simulation ended with status $status"
  grep -q "^$CHECK FAIL" "$log" && return 1
  grep -q "^$CHECK PASS" "$log" || fail "the simulation printed no verdict"
}

# Compile and run a testbench, which must print the check's PASS line
simulate() {
  local bench=$1
  shift
  compile_bench "$bench"
  run_bench "$WORK/sim.log" "$@"
}
