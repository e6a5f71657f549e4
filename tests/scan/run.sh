#!/usr/bin/env bash
# Scan shift test in Icarus
set -u
start=$SECONDS

# Fail with a reason, also on an unexpected stop
verdict=""
fail() {
  verdict="SCAN FAIL: $1"
  echo "$verdict"
  exit 1
}
trap 'status=$?; [ -n "$verdict" ] || { echo "SCAN FAIL: stopped with status $status"; exit 1; }' EXIT

root=$(cd "$(dirname "$0")/../.." && pwd)
results="$root/build/flow/results/ihp-sg13g2/shdsl_ec_chip/base"
odb="$results/3_place.odb"
netlist=""
chains=""
out="$root/build/scan/sim"

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --odb) odb=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--odb FILE | --netlist FILE] [--chains FILE] [--out DIR]"; fail "unknown option $1" ;;
  esac
done
[ -n "$chains" ] || chains="$(dirname "$odb")/scan_chains.tsv"
mkdir -p "$out" || fail "cannot make $out"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$chains" ] || fail "chain list $chains not found"

# Write the netlist of the stitched database
if [ -z "$netlist" ]; then
  [ -f "$odb" ] || fail "database $odb not found"
  netlist="$out/shdsl_ec_chip.v"
  echo "writing $netlist from $odb"
  if ! openroad -exit -no_init -no_splash -threads 4 <(echo "read_db $odb; write_verilog $netlist") > "$out/netlist.log" 2>&1 \
      || [ ! -s "$netlist" ]; then
    tail -20 "$out/netlist.log"
    fail "no netlist written, see $out/netlist.log"
  fi
fi
[ -f "$netlist" ] || fail "netlist $netlist not found"

# Take the chain lengths from the list, which must hold every scan flop
lengths=$(awk -F'\t' 'NR > 1 && $4 ~ /^sg13g2_sdf/ { count[$1]++ }
  END { for (chain = 0; chain < 4; chain++) printf "+length%d=%d ", chain, count[chain] }' "$chains")
listed=$(awk -F'\t' 'NR > 1 && $4 ~ /^sg13g2_sdf/' "$chains" | wc -l)
present=$(grep -c '^ *sg13g2_sdf[a-z0-9_]* ' "$netlist")
echo "chains: $lengths($listed listed, $present scan flops in the netlist)"
if [ "$listed" -ne "$present" ] || [ "$present" -eq 0 ]; then
  fail "the chain list does not cover the netlist's scan flops"
fi

# Delay the outputs of the flip-flops and latches
# 100 ps lands after the zero-delay clock tree has reached every leaf, and far inside the 40 ns cycle
pdk="$PDK_ROOT/ihp-sg13g2/libs.ref"
cells="$pdk/sg13g2_stdcell/verilog"
mkdir -p "$out/models"
python3 "$root/tests/scan/delay_models.py" --kit "$cells/sg13g2_stdcell.v" \
  --out "$out/models/sg13g2_stdcell.v" --delay-ps 100 || fail "the cell models could not be delayed"

# List the stages of every chain for the testbench
python3 "$root/tests/scan/chain_stages.py" --chains "$chains" --out "$out/scan_stages.svh" \
  || fail "the chain list could not be read"

sram="$pdk/sg13g2_sram/verilog"
sources=(
  "$root/tests/fourstate/afe_line_standin.sv"
  "$root/tests/fourstate/bondpad_70x70.sv"
  "$cells/sg13g2_udp.v"
  "$out/models/sg13g2_stdcell.v"
  "$pdk/sg13g2_io/verilog/sg13g2_io.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$netlist"
  "$root/tests/scan/scan_shift_tb.sv"
)

# Build
echo "building scan_shift_tb in $out"
if ! iverilog -g2012 -DFUNCTIONAL -I "$out" -s scan_shift_tb -o "$out/scan_shift_tb.vvp" "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/build.log" | tail -30
  fail "the testbench does not build, see $out/build.log"
fi

# Run, passing only on a clean exit with the pass line and no failure
# vvp is kept line-buffered so that its progress shows through tee.
echo "running scan_shift_tb"
timeout 1800 stdbuf -oL vvp -n "$out/scan_shift_tb.vvp" $lengths 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "the simulation stopped with status $status, see $out/run.log"
if ! grep -qx "SCAN PASS" "$out/run.log" || grep -q "SCAN FAIL" "$out/run.log"; then
  fail "the testbench reports failures, see $out/run.log"
fi
verdict="SCAN PASS: $listed scan flops in 4 chains shift in the order of the chain list, $((SECONDS - start)) s"
echo "$verdict"
