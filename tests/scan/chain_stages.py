# Chain stages for the scan shift testbench

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="scan_chains.tsv")
parser.add_argument("--out", required=True, help="the include file to write")
args = parser.parse_args()

with open(args.chains, newline="") as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))

# Order each chain from scan_in to scan_out
stages = []
for row in sorted(rows, key=lambda row: (int(row["chain"]), int(row["position"]))):
    cell = row["cell"]
    if cell.startswith("sg13g2_sdf"):
        kind = "flop"
    elif cell.startswith("sg13g2_dll"):
        kind = "latch"
    else:
        print(f"{args.chains}: {row['instance']} is a {cell}, neither a scan flop nor a lockup latch")
        sys.exit(1)
    stages.append((int(row["chain"]), int(row["position"]), kind, row["instance"].replace("\\", "")))

# Count the clock edges from scan_in to each stage
# A lockup latch is open while the clock is low, so at the strobe it shows the
# flop before it and adds no shift cycle.
lags = []
previous_chain = None
for chain, position, kind, name in stages:
    if chain != previous_chain:
        flops = 0
        previous_chain = chain
    if kind == "flop":
        flops += 1
    lags.append(flops)

# Write the stages with a task that samples their outputs
with open(args.out, "w") as handle:
    handle.write(f"localparam int STAGES = {len(stages)};\n")
    handle.write("logic [STAGES-1:0] stage_q;\n")
    handle.write("int stage_chain [STAGES];\n")
    handle.write("int stage_position [STAGES];\n")
    handle.write("int stage_lag [STAGES];\n")
    handle.write("string stage_name [STAGES];\n\n")
    handle.write("task automatic sample_stages;\n")
    for index, (chain, position, kind, name) in enumerate(stages):
        handle.write(f"  stage_q[{index}] = dut.\\{name} .Q;\n")
    handle.write("endtask\n\ninitial begin\n")
    for index, (chain, position, kind, name) in enumerate(stages):
        handle.write(f"  stage_chain[{index}] = {chain}; stage_position[{index}] = {position}; "
                     f"stage_lag[{index}] = {lags[index]}; stage_name[{index}] = \"{name}\";\n")
    handle.write("end\n")

latches = sum(1 for stage in stages if stage[2] == "latch")
plural = "" if latches == 1 else "es"
print(f"stages: {len(stages) - latches} flops and {latches} lockup latch{plural} from {args.chains}")
