#!/usr/bin/env python3
"""Design-rule check of the pad ring's inner edge with the kit's own decks.

The sign-off command reads no cut inside a pad cell, so a via drawn next to a
pad's own cuts is not seen there. This check cuts a band along the inner edge
of the pad ring on each side out of the chip's GDS, by default from 20 um
inside the pads to 30 um beyond their edge: the whole gap up to the core,
which holds the core ring, the AFE supply feeds and pad stacks, the AFE
signal wires and the routes from the pads. Each band is a layout of its own,
so that no deck works on the empty core. On each, the kit's run_drc.py runs
the main deck ihp-sg13g2.drc and the extra rules of sg13g2_maximal.drc, with
their default switches but for density, which means nothing on a band.

Markers are carried from the cell that reports them to the band's
coordinates. Cutting leaves shapes clipped at the band's edge, so a marker
that lies within --margin of its band's edge in every placement is counted
and listed but not judged; where two bands overlap at a corner, a marker at
one band's edge is judged in the other unless it lies at that one's edge
too. Every other marker fails the check, as does
a deck that did not run, a report that is missing or unreadable, or a layout
without pads on all four sides.

Usage:
  pad_edge_drc.py --gds GDS --out DIR [--inside 20] [--outside 30]
                  [--margin 2] [--threads 4]
"""

import argparse
import glob
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
PAD_CELL = re.compile(r"^sg13g2_IOPad")
BAND_TOP = "pad_edge_bands"


def fail(message):
    print(f"PAD EDGE DRC FAILED: {message}")
    sys.exit(1)


def pad_edges(layout, top):
    """Inner edge of the pad ring on each side, in database units."""
    die = top.bbox()
    centre_x = (die.left + die.right) / 2
    centre_y = (die.bottom + die.top) / 2
    edges = {"south": [], "north": [], "west": [], "east": []}
    for inst in top.each_inst():
        if not PAD_CELL.match(inst.cell.name):
            continue
        box = inst.bbox()
        # The side is the one whose die edge the pad is nearest to
        distance = {
            "south": box.bottom - die.bottom,
            "north": die.top - box.top,
            "west": box.left - die.left,
            "east": die.right - box.right,
        }
        side = min(distance, key=distance.get)
        edges[side].append(box)
    missing = [side for side, boxes in edges.items() if not boxes]
    if missing:
        fail(f"no pads found on the {', '.join(missing)} side of {top.name}")
    inner = {
        "south": max(box.top for box in edges["south"]),
        "north": min(box.bottom for box in edges["north"]),
        "west": max(box.right for box in edges["west"]),
        "east": min(box.left for box in edges["east"]),
    }
    if not (inner["west"] < centre_x < inner["east"] and inner["south"] < centre_y < inner["north"]):
        fail(f"pad edges {inner} do not enclose the die centre")
    return inner, {side: len(boxes) for side, boxes in edges.items()}


def bands(inner, inside, outside):
    """One box a side along the pad ring's inner edge, corners included."""
    x0, x1 = inner["west"] - inside, inner["east"] + inside
    y0, y1 = inner["south"] - inside, inner["north"] + inside
    return {
        "south": db.Box(x0, inner["south"] - inside, x1, inner["south"] + outside),
        "north": db.Box(x0, inner["north"] - outside, x1, inner["north"] + inside),
        "west": db.Box(inner["west"] - inside, y0, inner["west"] + outside, y1),
        "east": db.Box(inner["east"] - outside, y0, inner["east"] + inside, y1),
    }


def cut_band(layout, top, name, box, path):
    """Writes one band as a layout of its own; returns its shape count on each layer."""
    clip = layout.clip(top.cell_index(), box)
    layout.rename_cell(clip, name)
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(path, options)
    # Read back what was written
    written = db.Layout()
    written.read(path)
    if written.cell(name) is None:
        fail(f"{path} has no cell {name}")
    counts = {}
    for index in written.layer_indexes():
        info = written.get_info(index)
        counts[(info.layer, info.datatype)] = sum(1 for _ in written.cell(name).begin_shapes_rec(index).each())
    return counts


NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?),(-?\d+(?:\.\d+)?(?:e-?\d+)?)")


def read_markers(report, top_name):
    """(category, context cell, placements) of every marker in a report database.

    A deep run reports each marker in the cell where it arises, in that
    cell's coordinates; the report's cell table gives the placements, through
    which each marker is carried to the band's own coordinates (um). A
    placement is the marker's bounding box there.
    """
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"cannot read {report}: {error}")
    cells = root.find("cells")
    items = root.find("items")
    if cells is None or items is None:
        fail(f"{report} lacks its cells or items section")
    references = {}
    for cell in cells.findall("cell"):
        name = cell.findtext("name")
        variant = (cell.findtext("variant") or "").strip()
        key = f"{name}:{variant}" if variant else name
        refs = []
        for ref in cell.iter("ref"):
            parent = ref.findtext("parent")
            trans = db.DCplxTrans.from_s(ref.findtext("trans"))
            refs.append((parent, trans))
        references[key] = refs

    def placements(key, depth=0):
        if key == top_name:
            return [db.DCplxTrans()]
        if key not in references or not references[key] or depth > 20:
            fail(f"{report}: no placement of cell {key} in {top_name}")
        found = []
        for parent, trans in references[key]:
            found += [outer * trans for outer in placements(parent, depth + 1)]
        return found

    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        context = (item.findtext("cell") or "").strip()
        points = []
        for value in item.iter("value"):
            points += [db.DPoint(float(x), float(y)) for x, y in NUMBER_PAIR.findall(value.text or "")]
        if not category or not context or not points:
            fail(f"unparsed item in {report}: {ET.tostring(item, encoding='unicode')[:200]}")
        boxes = []
        for trans in placements(context):
            moved = [trans * point for point in points]
            boxes.append((min(p.x for p in moved), min(p.y for p in moved), max(p.x for p in moved), max(p.y for p in moved)))
        markers.append((category, context, boxes))
    return markers


def run_band(name, path, drc_dir, threads):
    """Starts run_drc.py on one band: the main deck, then the extra rules."""
    os.makedirs(drc_dir, exist_ok=True)
    for old in glob.glob(os.path.join(drc_dir, "*")):
        os.remove(old)
    command = [sys.executable, os.path.join(DECK_DIR, "run_drc.py"), f"--path={path}", f"--topcell={name}",
               f"--run_dir={drc_dir}", "--mp=1", f"--density_thr={threads}", "--no_density"]
    print("running: " + " ".join(command), flush=True)
    log = open(os.path.join(drc_dir, "..", f"{name}_run_drc.log"), "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, text=True), log.name


def band_markers(name, process, log_path, drc_dir, out):
    """Markers of one band's run, after checking that both decks ran."""
    process.wait()
    with open(log_path) as log:
        text = log.read()
    # run_drc.py exits 1 on violations as on errors; its log tells which.
    if process.returncode != 0 and "Violations were detected" not in text:
        print(text[-3000:])
        fail(f"run_drc.py on {name} stopped with exit {process.returncode}; see {log_path}")
    for table in ("main", "sg13g2_maximal"):
        if f"Running IHP-SG13G2 {table} checks" not in text:
            fail(f"run_drc.py on {name} did not run its {table} deck; see {log_path}")
    # With both decks run, their reports are merged into one
    reports = glob.glob(os.path.join(drc_dir, f"*_{name}_full.lyrdb"))
    if len(reports) != 1:
        fail(f"no merged report of both decks in {drc_dir}")
    return read_markers(reports[0], name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--inside", type=float, default=20.0, help="um of band inside the pads")
    parser.add_argument("--outside", type=float, default=30.0, help="um of band beyond the pads' inner edge")
    parser.add_argument("--margin", type=float, default=2.0, help="um from a band's edge within which its markers are not judged")
    parser.add_argument("--threads", type=int, default=4, help="threads in all, shared by the four bands")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    for deck in ("run_drc.py", "ihp-sg13g2.drc", os.path.join("rule_decks", "sg13g2_maximal.drc")):
        if not os.path.isfile(os.path.join(DECK_DIR, deck)):
            fail(f"the kit's {deck} is missing from {DECK_DIR}")
    os.makedirs(args.out, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    inner, counts = pad_edges(layout, top)
    print(f"pad edges of {top.name} (um): " + ", ".join(f"{side} {inner[side] * dbu:.3f} ({counts[side]} pads)" for side in inner))
    boxes = bands(inner, round(args.inside / dbu), round(args.outside / dbu))

    # Each band is a layout of its own, so that no deck works on the empty core
    runs = {}
    threads = max(1, args.threads // len(boxes))
    for side, box in boxes.items():
        name = f"pad_edge_{side}"
        path = os.path.join(args.out, f"{name}.gds")
        shapes = cut_band(layout, top, name, box, path)
        # The pads' core-side pins hold Metal2, Via2 and Metal3 at their inner edge
        for layer_name, layer in (("Metal2", (10, 0)), ("Via2", (29, 0)), ("Metal3", (30, 0))):
            if shapes.get(layer, 0) == 0:
                fail(f"the {side} band holds no {layer_name} shape")
        print(f"band {side}: ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um, "
              f"{sum(shapes.values())} shapes, {shapes[(29, 0)]} Via2 cuts")
        drc_dir = os.path.join(args.out, f"{name}_drc")
        runs[side] = (name, *run_band(name, path, drc_dir, threads), drc_dir)

    judged = {}
    at_cut = {}
    total = 0
    margin = round(args.margin / dbu)
    for side, (name, process, log_path, drc_dir) in runs.items():
        markers = band_markers(name, process, log_path, drc_dir, args.out)
        total += len(markers)
        outline = db.Region(boxes[side]).edges()
        for category, context, placed in markers:
            # Near the band's own edge in every placement: it comes from the cut
            def near_cut(b):
                box = db.Box(round(b[0] / dbu), round(b[1] / dbu), round(b[2] / dbu), round(b[3] / dbu)).enlarged(margin, margin)
                return not outline.interacting(db.Region(box)).is_empty()
            if all(near_cut(b) for b in placed):
                at_cut.setdefault(category, []).extend(placed)
            else:
                judged.setdefault(category, []).extend(placed)

    print(f"markers: {total} in the merged reports of the four bands; counted below once for each placement")
    for label, groups in ((f"within {args.margin} um of a band's edge, not judged", at_cut), ("judged", judged)):
        count = sum(len(found) for found in groups.values())
        print(f"{label}: {count}")
        for category in sorted(groups):
            found = groups[category]
            where = "; ".join(f"({(b[0] + b[2]) / 2:.3f}, {(b[1] + b[3]) / 2:.3f})" for b in found[:5])
            more = f" and {len(found) - 5} more" if len(found) > 5 else ""
            print(f"  {category}: {len(found)} at {where}{more} um")
    if judged:
        fail(f"{sum(len(found) for found in judged.values())} markers along the pad ring's inner edge")
    print("PAD EDGE DRC PASSED")


if __name__ == "__main__":
    main()
