#!/bin/bash
# ============================================================================
# reset_x.sh  Four-state reset simulation of the synthesized netlist
# ============================================================================

# Run from the project root with
#   DMMU_NETLIST  the synthesized netlist (results/.../1_2_yosys.v)
#   DMMU_SIM_DIR  the folder for the models, build and logs

set -u
set -o pipefail

TOP=dmmu
TIME_LIMIT=1800

fail() {
  echo "reset x: $*"
  echo "CHECK FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
[ -n "${DMMU_SIM_DIR:-}" ] || fail "DMMU_SIM_DIR is not set"
[ -n "${DMMU_NETLIST:-}" ] && [ -f "$DMMU_NETLIST" ] || fail "no netlist (DMMU_NETLIST)"
for tool in iverilog vvp tclsh; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$DMMU_SIM_DIR"
DIR=$(cd "$DMMU_SIM_DIR" && pwd)
echo "reset x: netlist $DMMU_NETLIST"

# ----------------------------------------------------------------------------
# Port hookup and cell models
# ----------------------------------------------------------------------------
tclsh scripts/reset_x.tcl "$DMMU_NETLIST" $TOP "$DIR/reset_x_ports.svh" \
  || fail "no port hookup from $DMMU_NETLIST"

# The same four-state platform models as the scan flush, with their delays
scripts/scan_flush.sh --cell-models "$DIR/cells" > "$DIR/cells.log" 2>&1 \
  || fail "no cell models, see $DIR/cells.log"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Icarus answers the cells' edge-sensitive ifnone paths with 'sorry' and
# ignores them; specify delays are not used.
timeout $TIME_LIMIT iverilog -g2012 -o "$DIR/reset_x.vvp" -s reset_x_tb -I "$DIR" \
  "$DIR"/cells/*.v tb/models/*.sv "$DMMU_NETLIST" tests/reset_x_tb.sv \
  > "$DIR/build.log" 2>&1 || fail "Icarus build failed, see $DIR/build.log"

timeout $TIME_LIMIT vvp -n "$DIR/reset_x.vvp" 2>&1 | tee "$DIR/run.log"
[ $? -eq 0 ] || fail "the simulation stopped early, see $DIR/run.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
RESULT=$(grep '^RESULT ' "$DIR/run.log" | tail -1)
case "$RESULT" in
  "RESULT PASS"*) echo "CHECK PASS" ;;
  *)              fail "${RESULT:-no result line}" ;;
esac
