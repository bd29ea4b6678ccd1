#!/usr/bin/env bash
# ============================================================================
# run_checks.sh
# Floorplan check against its good and bad cases
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
cases=tests/cases/floorplan
check=scripts/check_floorplan.py

# level, case, stage, check that must fail (pass: none may)
table="
lcf_fabric         fabric_good         place     pass
lcf_fabric         fabric_outline      place     outline
lcf_fabric         fabric_channels     place     channels
lcf_fabric         fabric_engine_rows  place     engine_rows
lcf_fabric         fabric_keepout      place     keepout
lcf_fabric         fabric_pin_sides    place     pin_sides
lcf_fabric         fabric_pin_align    place     pin_sides
lcf_fabric         fabric_orientation  place     macro_orientation
lcf_fabric         fabric_layers       place     routing_layers
lcf_fabric         fabric_scan         place     scan_chains
lcf_fabric         fabric_scan_orphan  place     scan_chains
lcf_fabric         fabric_scan_spare   place     pass
lcf_fabric         fabric_withdrawn    place     withdrawn_macro
lcf_fabric         fabric_truncated    place     read
lcf_fabric_compact compact_good        place     pass
lcf_fabric_compact compact_outline     place     outline
lcf_fabric_compact compact_row_end     place     channels
lcf_fabric_compact compact_channels    place     channels
lcf_fabric_compact compact_engine_rows place     engine_rows
lcf_slice          slice_good          place     pass
lcf_slice          slice_scan          floorplan pass
lcf_slice          slice_utilization   place     utilization
lcf_slice          slice_aspect        place     aspect
lcf_slice          slice_keepout       place     keepout
lcf_slice          slice_pin_sides     place     pin_sides
lcf_slice          slice_orientation   place     macro_orientation
lcf_slice          slice_layers        place     routing_layers
lcf_slice          slice_scan          place     scan_chains
lcf_slice          slice_withdrawn     place     withdrawn_macro
"

failed=0
while read -r level name stage expected; do
  [ -z "$level" ] && continue
  # The derivative's settings come first because the check keeps the first
  # value of a name. Its cases take the released slice's outline, which
  # replaces the reduced slice of cells.lef.
  case $level in
    lcf_slice)
      inputs=(--lef "$cases/cells.lef" --settings "$cases/slice_settings.tcl") ;;
    lcf_fabric)
      inputs=(--lef "$cases/cells.lef" --settings "$cases/fabric_settings.tcl") ;;
    lcf_fabric_compact)
      inputs=(--lef "$cases/cells.lef" --lef "$cases/compact_slice.lef"
              --settings "$cases/compact_settings.tcl" --settings "$cases/fabric_settings.tcl") ;;
  esac
  output=$(python3 $check --level "$level" --stage "$stage" --def "$cases/$name.def" \
             "${inputs[@]}" 2>&1)
  status=$?

  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ]; then
      echo "ok    $name ($stage): passes"
    else
      echo "WRONG $name ($stage): must pass, exit $status"
      echo "$output" | grep '^FAIL' | sed 's/^/      /'
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL  $expected:"; then
    echo "ok    $name ($stage): $(echo "$output" | grep -m1 "^FAIL  $expected:")"
  else
    echo "WRONG $name ($stage): must fail $expected, exit $status"
    echo "$output" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done <<< "$table"

echo "check cases: $failed wrong"
[ $failed -eq 0 ]
