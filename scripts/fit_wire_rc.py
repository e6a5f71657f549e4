#!/usr/bin/env python3
# Wire RC per routing layer from an extracted layout

import argparse
import re
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_lengths(path):
    lengths = {}
    vias = {}
    clock = set()
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                break
        for line in stream:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = [0.0] * len(LAYERS)
                vias[net] = 0
                continue
            if "+ USE CLOCK" in text and net:
                clock.add(net)
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match or net is None or match.group(1) not in LAYERS:
                continue
            vias[net] += len(re.findall(r"\)\s+[A-Za-z]\w*", match.group(2)))
            previous = None
            total = 0.0
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                if previous is not None:
                    total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            lengths[net][LAYERS.index(match.group(1))] += total / 1000.0
    return lengths, vias, clock


def read_parasitics(path):
    names = {}
    capacitance = {}
    resistance = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                capacitance[net] = float(fields[2]) * 1000.0
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif section == "names" and re.match(r"^\*\d+\s+\S+\s*$", line):
                key, name = line.split()
                names[key] = name
            elif line.startswith("*"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    resistance[net] += float(fields[3])
    return capacitance, resistance


def least_squares(rows, values):
    size = len(rows[0])
    normal = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    target = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(normal[r][column]))
        normal[column], normal[pivot] = normal[pivot], normal[column]
        target[column], target[pivot] = target[pivot], target[column]
        if abs(normal[column][column]) < 1e-12:
            raise SystemExit(f"no wire on {LAYERS[column]} to fit")
        for row in range(size):
            if row != column:
                factor = normal[row][column] / normal[column][column]
                normal[row] = [a - factor * b for a, b in zip(normal[row], normal[column])]
                target[row] -= factor * target[column]
    return [target[i] / normal[i][i] for i in range(size)]


def main():
    parser = argparse.ArgumentParser(description="Fit wire capacitance and resistance per layer to an extraction")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the same layout, nominal")
    parser.add_argument("--via-ohms", type=float, default=20.0, help="resistance of a routed via cut, taken off before the fit")
    parser.add_argument("--min-length", type=float, default=100.0, help="shortest net to use, um")
    args = parser.parse_args()

    print(f"reading {args.def_file}")
    lengths, vias, clock = read_lengths(args.def_file)
    print(f"reading {args.spef}")
    capacitance, resistance = read_parasitics(args.spef)

    rows = []
    caps = []
    ohms = []
    for net, layer_lengths in lengths.items():
        if net in capacitance and sum(layer_lengths) >= args.min_length:
            rows.append(layer_lengths)
            caps.append(capacitance[net])
            ohms.append(resistance[net] - args.via_ohms * vias[net])
    if len(rows) < 100:
        raise SystemExit(f"only {len(rows)} routed nets matched the SPEF")
    print(f"fitting {len(rows)} nets of at least {args.min_length:.0f} um")

    cap_fit = least_squares(rows, caps)
    res_fit = least_squares(rows, ohms)
    for layer, cap, res in zip(LAYERS, cap_fit, res_fit):
        print(f"{layer}: {cap:.4f} fF/um, {res:.3f} ohm/um")

    for name, selected in (("signal", lambda net: net not in clock), ("clock", lambda net: net in clock)):
        total_length = sum(sum(lengths[net]) for net in lengths if selected(net) and net in capacitance)
        total_cap = sum(capacitance[net] for net in lengths if selected(net) and net in capacitance)
        if total_length <= 0:
            raise SystemExit(f"no routed {name} nets")
        print(f"{name} nets: {total_cap / total_length:.4f} fF/um on average")
    return 0


if __name__ == "__main__":
    sys.exit(main())
