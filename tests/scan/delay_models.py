# Sequential cell models with a clock-to-output delay

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="the kit's sg13g2_stdcell.v")
parser.add_argument("--out", required=True, help="the delayed copy to write")
parser.add_argument("--delay-ps", type=int, required=True)
args = parser.parse_args()

state_element = re.compile(r"^\s*ihp_(dff|latch)\w*\s*\(")
output_buffer = re.compile(r"^(\s*)buf\s*\(\s*(Q|Q_N)\s*,")
output_list = re.compile(r"^\s*output\s+([^;]+);")
timescale = re.compile(r"^`timescale\s+(\S+)\s*/")
module_start = re.compile(r"^module\s+(\w+)")

delay = f"#({args.delay_ps / 1000:g})"
lines = open(args.kit).read().splitlines(keepends=True)
delayed_cells = []
untouched_cells = []
problems = []
module = None

# Rewrite the output buffers of every cell that holds state
for index, line in enumerate(lines):
    match = timescale.match(line)
    if match and match.group(1) != "1ns":
        problems.append(f"line {index + 1}: timescale {match.group(1)}, expected 1ns")

    match = module_start.match(line)
    if match:
        module = match.group(1)
        outputs = set()
        sequential = False
        delayed = set()
        continue
    if module is None:
        continue

    match = output_list.match(line)
    if match:
        outputs |= {name.strip() for name in match.group(1).split(",")}
    if state_element.match(line):
        sequential = True

    match = output_buffer.match(line)
    if match and sequential:
        lines[index] = output_buffer.sub(rf"\1buf {delay} (\2,", line)
        delayed.add(match.group(2))

    if line.startswith("endmodule"):
        if sequential:
            expected = outputs & {"Q", "Q_N"}
            if not expected:
                untouched_cells.append(module)
            elif delayed != expected:
                missing = ", ".join(sorted(expected - delayed))
                problems.append(f"{module}: no output buffer found for {missing}")
            else:
                delayed_cells.append(module)
        module = None

# Refuse a kit whose models no longer match the rewrite
if not delayed_cells:
    problems.append("no sequential cell found")
if problems:
    for problem in problems:
        print(f"{args.kit}: {problem}")
    sys.exit(1)

with open(args.out, "w") as handle:
    handle.writelines(lines)
print(f"models: Q and Q_N of {len(delayed_cells)} flip-flops and latches delayed by {args.delay_ps} ps in {args.out}")
if untouched_cells:
    print(f"models: clock gates keep zero delay: {', '.join(untouched_cells)}")
