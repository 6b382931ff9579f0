#!/usr/bin/env bash
# Four-state simulation of trg_top in Icarus; fails when an output is unknown after reset.
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=build/xcheck
mkdir -p "$OUT"
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -o "$OUT/xcheck.vvp" -s trg_xcheck_tb \
  tb/trg_xcheck_tb.sv $FILES tb/models/*.v "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" 2> "$OUT/compile.log" \
  || { cat "$OUT/compile.log"; exit 1; }
vvp -n "$OUT/xcheck.vvp" "$@" | tee "$OUT/run.log"
grep -q "^XCHECK PASS" "$OUT/run.log"
