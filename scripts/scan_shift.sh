#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# Status 1 means that a chain failed, and status 2 that the check could not run.
fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 2
}

LEVEL=${1:-}
case "$LEVEL" in
  sector | top) shift ;;
  *) fail "usage: scan_shift.sh sector|top [--swap] [--full]" ;;
esac
SWAP=0
FULL=0
for option in "$@"; do
  case "$option" in
    --swap) SWAP=1 ;;
    --full) FULL=1 ;;
    *) fail "unknown option $option" ;;
  esac
done

OUT=build/scan/$LEVEL
[ "$SWAP" = 1 ] && OUT=${OUT}_swap
[ "$FULL" = 1 ] && OUT=${OUT}_full
rm -rf "$OUT"
mkdir -p "$OUT"

# NETLISTS
# Each database is copied first, since a flow run may write it again meanwhile. With --swap the
# level's own netlist comes from a copy in which two scan inputs of one chain trade nets, and
# with --full the logic outside the shift paths stays in.
netlist() {
  local design=$1
  local odb=$2
  [ -f "$odb" ] || fail "no placed database $odb"
  cp "$odb" "$OUT/$design.odb"
  local settings=(SCAN_ODB="$OUT/$design.odb" SCAN_NETLIST="$OUT/$design.v" SCAN_CHAINS="$OUT/$design.chains")
  [ "$FULL" = 1 ] && settings+=(SCAN_FULL=1)
  [ "$SWAP" = 1 ] && [ "$design" = "trg_$LEVEL" ] && settings+=(SCAN_SWAP_NETLIST="$OUT/${design}_swap.v")
  env "${settings[@]}" openroad -no_init -no_splash -threads 1 -exit scripts/scan_netlist.tcl \
    > "$OUT/$design.log" 2>&1 || { cat "$OUT/$design.log"; fail "no netlist written from $odb"; }
  grep -h 'FLW-091[356]' "$OUT/$design.log"
}

start=$SECONDS
netlist trg_sector "${SCAN_SECTOR_ODB:-build/trg_sector/results/3_place.odb}"
SOURCES=("$OUT/trg_sector.v")
if [ "$LEVEL" = top ]; then
  netlist trg_top "${SCAN_TOP_ODB:-build/trg_top/results/3_place.odb}"
  SOURCES+=("$OUT/trg_top.v" tb/models/*.v)
fi
[ "$SWAP" = 1 ] && SOURCES=("${SOURCES[@]/%trg_$LEVEL.v/trg_${LEVEL}_swap.v}")

# EXPECTED LENGTHS
# A top chain holds its own flops and the partition chains that the trace found on it.
if [ "$LEVEL" = sector ]; then
  LENGTHS=$(awk '{ printf "+length%d=%d ", $1, $2 }' "$OUT/trg_sector.chains")
else
  LENGTHS=$(awk 'NR == FNR { sector[$1] = $2; next }
    { total = $2; for (i = 3; i <= NF; i++) { split($i, step, ":"); total += sector[step[2]] }
      printf "+length%d=%d ", $1, total }' "$OUT/trg_sector.chains" "$OUT/trg_top.chains")
fi
echo "netlists written in $((SECONDS - start)) s: ${SOURCES[*]}"

# SIMULATION
start=$SECONDS
CELLS=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s trg_scan_tb -Ptrg_scan_tb.TOP=$([ "$LEVEL" = top ] && echo 1 || echo 0) \
  -o "$OUT/scan.vvp" tb/trg_scan_tb.sv "${SOURCES[@]}" "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
  > "$OUT/compile.log" 2>&1 || { cat "$OUT/compile.log"; fail "compile error"; }
grep -i warning "$OUT/compile.log" && fail "compile warnings"
vvp -n "$OUT/scan.vvp" $LENGTHS > "$OUT/run.log" 2>&1
grep -v '\$finish called' "$OUT/run.log"
echo "simulated in $((SECONDS - start)) s"

grep -q '^SCAN SHIFT PASS' "$OUT/run.log" && exit 0
grep -q '^chain .*: FAIL$' "$OUT/run.log" && exit 1
fail "the simulation ended without a verdict"
