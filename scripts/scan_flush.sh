#!/bin/bash
# ============================================================================
# scan_flush.sh  Scan shift simulation of a flow netlist
# ============================================================================

# Run from the project root, with
#   DMMU_ODB      the flow database to write the netlist from, or
#   DMMU_NETLIST  a netlist written before
#   DMMU_CHAINS   the flow's chain listing (results/.../scan_chains.txt)
#   DMMU_SIM_DIR  the folder for the netlist, models, build and logs
# or with --cell-models FOLDER, to write the cell models alone.

set -u
set -o pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELL_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
THREADS=4
TIME_LIMIT=1800
CLOCK_TO_Q=0.01

fail() {
  echo "scan flush: $*"
  echo "CHECK FAIL"
  exit 1
}

# The platform models only the RVT cells, and each of its files repeats the
# same primitives. The copies here hold the cells of every Vt, and the
# primitives once, in a file of their own. Taps and fillers get empty modules.
#
# Specify blocks are ignored, so a flop's output changes at its clock edge,
# while a clock gate passes the edge one delta later. A flop behind a gate
# then samples its neighbour's new value and the chain loses a stage. The
# copies give every flop and latch output a delay of CLOCK_TO_Q (ns).
write_cell_models() {
  local folder=$1
  mkdir -p "$folder"
  local file
  local vt
  for file in "$CELL_MODELS"/asap7sc7p5t_*_RVT_*.v; do
    [ -f "$file" ] || fail "no cell models in $CELL_MODELS"
    for vt in R L SL; do
      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
          -e "s/^\tbuf (\(QN\?\), /\tbuf #$CLOCK_TO_Q (\1, /" "$file" \
        > "$folder/$(basename "${file/_RVT_/_${vt}VT_}")"
    done
  done
  awk '
    /^primitive/    { name = $2; keep = !(name in seen); seen[name] = 1 }
    keep            { print }
    /^endprimitive/ { keep = 0 }
  ' "$CELL_MODELS"/asap7sc7p5t_SEQ_RVT_*.v > "$folder/primitives.v"
  [ -s "$folder/primitives.v" ] || fail "no primitives in the platform's sequential cells"
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$CELL_MODELS/empty.v" > "$folder/physical_$vt.v"
  done
}

# scripts/reset_x.sh uses the same models
if [ "${1:-}" = "--cell-models" ]; then
  [ -n "${2:-}" ] || fail "--cell-models needs a folder"
  write_cell_models "$2"
  exit 0
fi

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
[ -n "${DMMU_SIM_DIR:-}" ] || fail "DMMU_SIM_DIR is not set"
[ -n "${DMMU_CHAINS:-}" ] && [ -f "$DMMU_CHAINS" ] || fail "no chain listing (DMMU_CHAINS)"
for tool in openroad verilator tclsh; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$DMMU_SIM_DIR"
DIR=$(cd "$DMMU_SIM_DIR" && pwd)

if [ -n "${DMMU_ODB:-}" ]; then
  [ -f "$DMMU_ODB" ] || fail "no database $DMMU_ODB"
  NETLIST=$DIR/netlist.v
  DMMU_NETLIST=$NETLIST openroad -no_init -no_splash -threads $THREADS -exit scripts/write_netlist.tcl \
    > "$DIR/write_netlist.log" 2>&1 || fail "write_netlist failed, see $DIR/write_netlist.log"
else
  NETLIST=${DMMU_NETLIST:-}
  [ -n "$NETLIST" ] && [ -f "$NETLIST" ] || fail "neither DMMU_ODB nor DMMU_NETLIST names a file"
fi
echo "scan flush: netlist $NETLIST"

# ----------------------------------------------------------------------------
# Chains traced through the netlist, against the flow's listing
# ----------------------------------------------------------------------------
tclsh scripts/scan_flush.tcl "$NETLIST" "$DMMU_CHAINS" "$DIR/chains.plusargs" | tee "$DIR/trace.log"
TRACE=$?
[ -s "$DIR/chains.plusargs" ] || fail "the trace wrote no chain lengths"

# ----------------------------------------------------------------------------
# Build and shift
# ----------------------------------------------------------------------------
write_cell_models "$DIR/cells"
# The C++ of 66,000 cells compiles in half the time at -O0, which the
# shift's 2,100 cycles can afford.
rm -rf "$DIR/obj"
timeout $TIME_LIMIT verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --build-jobs $THREADS -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir "$DIR/obj" --top-module scan_flush_tb \
  "$DIR"/cells/*.v tb/models/*.sv "$NETLIST" tests/scan_flush_tb.sv \
  > "$DIR/build.log" 2>&1 || fail "Verilator build failed, see $DIR/build.log"

timeout $TIME_LIMIT "$DIR/obj/Vscan_flush_tb" $(cat "$DIR/chains.plusargs") 2>&1 | tee "$DIR/shift.log"
[ $? -eq 0 ] || fail "the simulation stopped early, see $DIR/shift.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
RESULT=$(grep '^RESULT ' "$DIR/shift.log" | tail -1)
if [ "$TRACE" -ne 0 ]; then
  fail "a chain differs from the listing"
fi
case "$RESULT" in
  "RESULT PASS"*) echo "CHECK PASS" ;;
  *)              fail "${RESULT:-no result line}" ;;
esac
