#!/usr/bin/env bash
# Runs every landing check, four groups side by side, and prints one line per check.
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT"

# One check: name, then the command. Its log goes to OUT/NAME.log and its verdict to OUT/NAME.result.
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "PASS $name $((SECONDS - start)) s" > "$OUT/$name.result"
  else
    echo "FAIL $name $((SECONDS - start)) s" > "$OUT/$name.result"
  fi
  cat "$OUT/$name.result"
}


# MODEL AND GENERATED FILES
model_group() {
  check neighbor_table python3 scripts/gen_neighbor_table.py --check rtl/trg_neighbor_pkg.sv
  check cases python3 scripts/gen_cases.py --check
  check model_tests python3 -m pytest -q tests/test_model.py
  check frozen_list_other bash -c 'out=$(python3 scripts/frozen_except.py --check \
      --removed tests/cases/removed_cells_other.txt --out signoff/trg_sector_eco_frozen.toml 2>&1)
    status=$?; echo "$out"; [ $status -ne 0 ] && grep -q "does not list the cells" <<< "$out"'
  check frozen_list_pattern bash -c 'out=$(python3 scripts/frozen_except.py \
      --removed tests/cases/removed_cells_pattern.txt --out build/ci/frozen_pattern.toml 2>&1)
    status=$?; echo "$out"; [ $status -ne 0 ] && grep -q "is not a cell name" <<< "$out"'
}

# FUNCTION AT BOTH LEVELS
function_group() {
  check top_function signoff run signoff/trg_top.toml -j 6 --only lock,design,bench,coverage,mutants --out "$OUT/signoff_top"
  check sector_function signoff run signoff/trg_sector.toml -j 6 --only lock,design,bench,coverage --out "$OUT/signoff_sector"
}

# A check that must fail: name, then the command, which passes here only when it exits non-zero.
check_fails() {
  local name=$1
  shift
  check "$name" bash -c '! "$@"' _ "$@"
}

# OWN CHECKS
own_group() {
  check xcheck bash scripts/xcheck.sh
  check_fails xcheck_without_reset bash scripts/xcheck.sh +skip_trig_reset
  check antenna_case make check-antenna-case
}

# PARTITION THROUGH GLOBAL PLACEMENT, THEN THE TOP PLACED ON ITS OUTLINE
placement_group() {
  check sector_place make ci-place
  check sector_floorplan make check-floorplan-sector
  check sector_floorplan_old_edge bash -c 'set -e
    CASE_ODB=build/trg_sector/results/3_3_place_gp.odb CASE_OUT=build/ci/old_edge.odb \
      openroad -no_splash -exit tests/cases/sector_pin_old_edge.tcl
    ! openroad -python -no_splash -exit scripts/check_floorplan.py --level sector \
      --config flow/trg_sector/config.mk --odb build/ci/old_edge.odb \
      --util-odb build/trg_sector/results/3_1_place_gp_skip_io.odb --rtl rtl > build/ci/old_edge.log 2>&1
    grep "^FAIL pins .*not on the north half of W" build/ci/old_edge.log'
  check sector_outline make sector-outline
  check sector_early signoff run signoff/trg_sector.toml -j 2 --early build/trg_sector/results/3_3_place_gp.odb \
    --out "$OUT/signoff_sector_early" &
  check top_place make top-place
  check top_floorplan make check-floorplan-top
  check_fails top_floorplan_bad_layers openroad -python -no_splash -exit scripts/check_floorplan.py --level top \
    --config tests/cases/floorplan_top_met4.mk --odb build/trg_top/results/3_place.odb --rtl rtl
  check scan_shift_sector make scan-shift-sector SCAN_SECTOR_ODB=$PWD/build/trg_sector/results/3_3_place_gp.odb
  check scan_shift_top make scan-shift-top SCAN_SECTOR_ODB=$PWD/build/trg_sector/results/3_3_place_gp.odb
  check scan_shift_swap make scan-shift-swap SCAN_SECTOR_ODB=$PWD/build/trg_sector/results/3_3_place_gp.odb
  check scan_inputs make check-scan-inputs SCAN_SECTOR_ODB=$PWD/build/trg_sector/results/3_3_place_gp.odb
  check scan_input_to_data bash -c 'set -e
    CASE_ODB=build/trg_sector/results/3_3_place_gp.odb CASE_OUT=build/ci/scan_input_to_data.odb \
      openroad -no_splash -exit tests/cases/scan_input_to_data.tcl
    ! CHECK_ODB=build/ci/scan_input_to_data.odb openroad -no_splash -exit scripts/check_scan_inputs.tcl \
      > build/ci/scan_input_to_data.out 2>&1
    grep "^FAIL scan_in\[0\] reaches .*/D " build/ci/scan_input_to_data.out'
  wait
}

# TOP NETLIST
top_group() {
  check top_netlist make top-netlist TOP_WORK=$PWD/build/trg_top_netlist
  check top_early signoff run signoff/trg_top.toml -j 2 --early build/trg_top_netlist/results/1_synth.v \
    --out "$OUT/signoff_top_early"
}

model_group &
own_group &
function_group &
placement_group &
top_group &
wait

passed=$(cat "$OUT"/*.result | grep -c '^PASS')
failed=$(cat "$OUT"/*.result | grep -c '^FAIL')
for result in "$OUT"/*.result; do
  if grep -q '^FAIL' "$result"; then
    name=$(basename "$result" .result)
    echo "---- $name (last lines)"
    tail -30 "$OUT/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
