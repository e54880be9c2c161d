#!/bin/sh
# ============================================================================
# four_state.sh
# Four-state reset simulation of the top in Icarus
# ============================================================================
# Usage: scripts/four_state.sh [case.sed]
# With a sed script, the run uses a copy of rtl/ edited by it.
set -eu

CASE=""
if [ $# -gt 0 ]; then
  CASE=$(realpath "$1")
fi
cd "$(dirname "$0")/.."

KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
CELLS=$KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v


# ---- sources
OUT=build/four_state
RTL=rtl
if [ -n "$CASE" ]; then
  OUT=build/four_state/case
  RTL=$OUT/rtl
  rm -rf "$RTL"
  mkdir -p "$RTL"
  cp rtl/*.sv "$RTL"/
  sed -i -f "$CASE" "$RTL"/*.sv
  if diff -rq rtl "$RTL" > /dev/null; then
    echo "FAIL four-state: $CASE changes no RTL file"
    exit 2
  fi
  diff -r rtl "$RTL" || true
fi
mkdir -p "$OUT"

# The package comes first, as in the synthesis file list.
SOURCES="$RTL/hayle_pkg.sv $(ls "$RTL"/*.sv | grep -v '/hayle_pkg\.sv$' | sort)"

# ---- build
# The kit's flop and clock gate models are read in place as a library. Their
# timing paths draw "sorry" notes from Icarus, which do not matter in a
# zero-delay run. Icarus 13 has no $past, so the RTL assertions are left out.
# The bench comes before the RTL so that its timescale and net type hold
# there too.
iverilog -g2012 -gno-assertions -s hayle_four_state_tb -o "$OUT/four_state.vvp" \
  -l "$CELLS" \
  tb/hayle_four_state_tb.sv tb/fakeram_256x128.sv tb/fakeram_256x64.sv \
  $SOURCES > "$OUT/compile.log" 2>&1 || {
  grep -v "sorry" "$OUT/compile.log"
  echo "FAIL four-state: compile"
  exit 1
}

# ---- run
vvp -n "$OUT/four_state.vvp" > "$OUT/sim.log" 2>&1 && status=0 || status=$?
cat "$OUT/sim.log"
if [ $status -eq 0 ] && ! grep -q "^PASS four-state" "$OUT/sim.log"; then
  echo "FAIL four-state: run ended without a verdict"
  status=1
fi
exit $status
