#!/usr/bin/env bash
# Landing checks, groups side by side: function checks, own checks, and the bank
# flow through detailed placement with its own checks. Each step's log is in build/ci/.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >>"$log/results.txt"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $log/$name.log" >>"$log/results.txt"
    tail -n 30 "$log/$name.log" | sed "s/^/  $name: /" >>"$log/failures.txt"
  fi
}

rm -f "$log/results.txt" "$log/failures.txt"

# Function checks, one level each
run_step function_top make function-top &
function_top=$!
run_step function_bank make function-bank &
function_bank=$!

# Own checks on their bad inputs, and the reset check on the RTL
(
  run_step own_checks_fail_on_bad_cases make checks-bad-cases
  run_step hierarchy_checks_fail_on_bad_cases make hier-bad-cases
  run_step ir_maps_fail_on_bad_cases make ir-maps-bad-case
  run_step signoff_summary_fails_on_bad_cases make signoff-summary-bad-case
  run_step activity_check_fails_on_bad_cases make virus-activity-bad-case
  run_step bump_sources_fails make bump-sources-bad-case
  run_step xcheck_rtl make xcheck-rtl
  run_step bench_with_sweep make bench

  # The eight-bank derivative's bench starts once the short checks are done, to spread the load
  run_step function_top8 make function-top8
) &
checks_group=$!

# Layout group
(
  run_step bank_place make bank-place
  run_step bank_floorplan make bank-check-floorplan
  run_step bank_equivalence make bank-equivalence
  run_step equivalence_fails make bank-equivalence-bad-case
  run_step bank_define_equivalence make bank-define-equivalence \
    BANK_DEFINE_NETLIST=build/ctc_bank/results/asap7/ctc_bank/base/3_3_place_gp.v
  run_step define_equivalence_fails make bank-define-equivalence-bad-case \
    BANK_DEFINE_NETLIST=build/ctc_bank/results/asap7/ctc_bank/base/3_3_place_gp.v
  run_step floorplan_check_fails make check-floorplan-bad-case
  run_step spare_census_bank make spare-census-bank
  run_step spare_census_fails make spare-census-bad-case
  run_step scan_shift make scan-shift NETLIST=build/ctc_bank/results/asap7/ctc_bank/base/3_3_place_gp.v
  run_step vt_share make vt-share DEF=build/ctc_bank/results/asap7/ctc_bank/base/3_5_place_dp.def
  run_step early_bank make early-bank
  run_step top_synth make top-synth
  run_step early_top make early-top
  run_step top8_synth make top-synth NUM_BANKS=8
  run_step early_top8 make early-top NUM_BANKS=8
) &
layout_group=$!

wait $function_top
wait $function_bank
wait $checks_group
wait $layout_group

cat "$log/results.txt"
[ -f "$log/failures.txt" ] && cat "$log/failures.txt"
passed=$(grep -c '^PASS' "$log/results.txt")
failed=$(grep -c '^FAIL' "$log/results.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
