#!/usr/bin/env bash
# The AFE behavioural model in a simulation that calls nothing in its package
#
#   bash tests/afe_model/run.sh [--model DIR]
#
# DIR holds afe_channel_pkg.sv and afe_line_model.sv: tb/ by default, or the
# afe/ folder of the hand-off views. Passes only when both runs print the
# pass line and no failure.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
model="$root/tb"
while [ $# -gt 0 ]; do
  case "$1" in
    --model) model=$(cd "$2" && pwd) || { echo "AFE MODEL FAIL"; exit 2; }; shift 2 ;;
    *) echo "usage: $0 [--model DIR]"; echo "AFE MODEL FAIL"; exit 2 ;;
  esac
done
out="$root/build/afe_model/$(echo "$model" | md5sum | cut -c1-8)"
mkdir -p "$out"

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  echo "AFE MODEL FAIL"
  exit 1
fi
for file in "$model/afe_channel_pkg.sv" "$model/afe_line_model.sv"; do
  if [ ! -f "$file" ]; then
    echo "$file not found"
    echo "AFE MODEL FAIL"
    exit 1
  fi
done

# The test must reach the model only through the chip's pins
if grep -q "afe_channel_pkg" "$root/tests/afe_model/afe_model_tb.sv"; then
  echo "afe_model_tb.sv names afe_channel_pkg"
  echo "AFE MODEL FAIL"
  exit 1
fi

pdk="$PDK_ROOT/ihp-sg13g2/libs.ref"
sram="$pdk/sg13g2_sram/verilog"

if ! files=$(python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/") and f != "rtl/afe_line.sv"))' "$root/design.json"); then
  echo "cannot read the file list from design.json"
  echo "AFE MODEL FAIL"
  exit 1
fi

sources=("$model/afe_channel_pkg.sv" "$model/afe_line_model.sv")
for file in $files; do
  sources+=("$root/$file")
done
sources+=(
  "$root/tests/afe_model/pads.sv"
  "$root/tests/models/sg13g2_IOPadAnalog.sv"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tests/afe_model/afe_model_tb.sv"
)

echo "model: $model"
echo "building afe_model_tb in $out"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module afe_model_tb -Mdir "$out/obj" -o afe_model_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "AFE MODEL FAIL"
  exit 1
fi

# Once from zeroed variables and once from random ones, since a user's
# simulator may start the model's package either way
status=0
for start in zero random; do
  case $start in
    zero) args=() ;;
    random) args=(+verilator+rand+reset+2 +verilator+seed+3) ;;
  esac
  echo "running afe_model_tb, $start start"
  timeout 300 "$out/obj/afe_model_tb" "${args[@]}" > "$out/run_$start.log" 2>&1
  rc=$?
  grep -v -e '^- ' "$out/run_$start.log"
  if [ $rc -ne 0 ] || ! grep -qx "AFE MODEL PASS" "$out/run_$start.log" || grep -q "^FAIL" "$out/run_$start.log"; then
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "AFE MODEL FAIL"
  exit 1
fi
echo "AFE MODEL PASS"
