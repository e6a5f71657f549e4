#!/usr/bin/env bash
# Test of scripts/pad_edge_drc.py on two small layouts from make_case.py: a
# supply stack whose Via2 array starts at the analog pad's edge, 0.10 um from
# the pad's own cuts, must fail with the kit's V2.b and V2.b1 markers; the
# same stack 0.3 um above the edge, as flow/afe_supply.tcl draws it, must pass.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/pad_edge_drc_test
rm -rf "$out"
mkdir -p "$out"
status=0

python3 tests/pad_edge_drc/make_case.py --gap 0 --out "$out/at_edge.gds"
python3 tests/pad_edge_drc/make_case.py --gap 0.3 --out "$out/clear.gds"

if python3 scripts/pad_edge_drc.py --gds "$out/at_edge.gds" --out "$out/at_edge" --threads 2 > "$out/at_edge.log" 2>&1; then
  echo "FAIL: the check passed a Via2 array at the pad edge"
  status=1
fi
for rule in V2.b V2.b1; do
  if ! grep -q "^  $rule: [0-9]" "$out/at_edge.log"; then
    echo "FAIL: no $rule marker judged for the Via2 array at the pad edge"
    status=1
  fi
done
if ! grep -q "PAD EDGE DRC FAILED: [0-9]* markers" "$out/at_edge.log"; then
  echo "FAIL: the check on the Via2 array at the pad edge did not fail on its markers"
  status=1
fi

if ! python3 scripts/pad_edge_drc.py --gds "$out/clear.gds" --out "$out/clear" --threads 2 > "$out/clear.log" 2>&1; then
  echo "FAIL: the check failed the Via2 array 0.3 um above the pad edge"
  status=1
fi
grep -q "^PAD EDGE DRC PASSED" "$out/clear.log" || { echo "FAIL: no pass line for the clear case"; status=1; }

tail -n +1 "$out/at_edge.log" "$out/clear.log" | grep -v "^running:"
if [ $status -ne 0 ]; then
  echo "pad edge DRC test FAILED"
  exit 1
fi
echo "pad edge DRC test passed"
