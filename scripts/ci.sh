#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks, one line per step
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
rm -rf build/ci/results
mkdir -p build/ci/results

# Each step leaves PASS or FAIL in build/ci/results, since the lanes below
# run in subshells of their own
step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start
  start=$(date +%s)
  if "$@" >"$log" 2>&1; then
    echo PASS > "build/ci/results/${name}"
    echo "PASS  ${name}  $(( $(date +%s) - start )) s"
  else
    echo FAIL > "build/ci/results/${name}"
    echo "FAIL  ${name}  $(( $(date +%s) - start )) s  (build/ci/${name}.log)"
    tail -n 20 "$log" | sed 's/^/      /'
  fi
}

# Patched copies of revisions 2 and 3, read by both function lanes and by
# the grade's and the derivative's layouts, and the testbench copy of both
# levels with the runs added since the release
step rev2_sources  make rev2-sources
step rev3_sources  make rev3-sources
step bench_sources make bench-sources

# Two function lanes of six threads beside the layout lane, whose eight
# threads are pinned. The layout lane ends first and leaves its cores to
# the mutant runs.
function_fabric() {
  step fabric_function  signoff run signoff/lcf_fabric.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_fabric_function -j 6
  step rev2_function    signoff run signoff/lcf_fabric_rev2.toml --only lock,design,bench --out build/ci/signoff_rev2_function -j 6
  step compact_function signoff run signoff/lcf_fabric_compact.toml --only lock,design,bench --out build/ci/signoff_compact_function -j 6

  # The grade's RTL and bench are the slice's and revision 2's
  step slice_1ghz_design  signoff run signoff/lcf_slice_1ghz.toml  --only lock,design --out build/ci/signoff_slice_1ghz_design -j 6
  step fabric_1ghz_design signoff run signoff/lcf_fabric_1ghz.toml --only lock,design --out build/ci/signoff_fabric_1ghz_design -j 6
}

function_slice_rev3() {
  step slice_function signoff run signoff/lcf_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_slice_function -j 6
  step rev3_function  signoff run signoff/lcf_fabric_1ghz_rev3.toml --only lock,design,bench,mutants --out build/ci/signoff_rev3_function -j 6

  # Four-state start-up of the fabric, and its bad case, in all three revisions
  step xprop           make xprop
  step xprop_fault     make test-xprop
  step xprop_rev2      make xprop-rev2
  step xprop_rev2_case make test-xprop-rev2
  step xprop_rev3      make xprop-rev3
  step xprop_rev3_case make test-xprop-rev3

  # Entry release under back-to-back appends, and the inverted compare
  step survivor        make survivor
  step survivor_cases  make test-survivor
}

layout() {
  # Slice flow through global placement, its checks and their bad cases
  step slice_place     make ci-slice
  step check_cases     make test-ci-checks
  step withdrawn_macro make test-withdrawn-macro
  step slice_floorplan make slice-floorplan-check
  step floorplan_cases tests/run_checks.sh

  # Equivalence of the placed slice with the RTL, and its bad case
  step slice_equiv     make slice-equiv
  step equiv_fault     make test-slice-equiv

  # Early sign-off of every level, and the derivative's placed floorplan
  step slice_early     make slice-early
  step slice_views     make slice-abstract
  step fabric_early    make fabric-early
  step compact_early   make compact-early
  step compact_floorplan make compact-floorplan-check
  step slice_1ghz_early  make slice-1ghz-early
  step fabric_1ghz_early make fabric-1ghz-early

  # The grade's base: early runs on the spare stage's DEF at both levels, the
  # spare check on both and its bad cases
  step slice_spare_early  make slice-spare-early
  step fabric_spare_early make fabric-spare-early
  step spare_check        make own-spares OWN_OUT=build/ci/own_spares
  step spare_cases        make test-own-spares
}

function_fabric &
function_slice_rev3 &
layout &
wait

passed=$(grep -lx PASS build/ci/results/* | wc -l)
failed=$(grep -Lx PASS build/ci/results/* | wc -l)
expected=36
echo "ci: ${passed} passed, ${failed} failed, of ${expected} steps"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
