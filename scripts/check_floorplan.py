"""Floorplan and scan check of a placed database"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-exit", "-no_init", "-no_splash", "-python", __file__, *sys.argv[1:]])

BANK = "RM_IHPSG13_2P_256x32_c2_bm_bist"
HISTORY = "RM_IHPSG13_1P_64x64_c2_bm_bist"
AFE = "afe_line"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UPPER_LAYERS = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
PAD_MASTERS = ("sg13g2_IOPad", "bondpad")
AFE_SUPPLIES = {"AVDD12", "AVDD33", "AVSS"}

# Utilization window
# The core is sized at 52% from synthesis. Scan flops and placement repair add
# up to about 8 points, and a core more than 5 points emptier is oversized.
UTILIZATION_RANGE = (0.47, 0.60)

# The pad row ends 320 um in from the die edge; the core ring takes 16.5 um of
# the gap and pad-to-core routing needs at least 10 um more.
MIN_PAD_CLEARANCE = 26.5
# A core edge may move by a site or a row when it is snapped.
SNAP = 4.0
AFE_HALO = 25.0
# Depth of the AFE pins from its edge, in um
AFE_PIN_DEPTH = 2.0

# Checks that may stand as a listed miss, by their row in signoff/pending
PENDING_ROWS = {"utilization near the 52% start": "floorplan_utilization"}

failures = []
listed = []
pending_rows = set()


# A failing check whose row is in the pending list is reported as open, and
# a listed check that passes fails, so that its row is removed.
def check(name, passed, detail=""):
    row = PENDING_ROWS.get(name)
    text = f"{name}{'  (' + detail + ')' if detail else ''}"
    if row in pending_rows:
        if passed:
            print(f"FAIL  {text}  [passes, but the pending row {row} is listed: remove the row]")
            failures.append(name)
        else:
            print(f"OPEN  {text}  [listed miss: pending row {row}]")
            listed.append(name)
        return
    print(f"{'PASS' if passed else 'FAIL'}  {text}")
    if not passed:
        failures.append(name)


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\+?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_pad_order(path):
    order = {}
    text = open(path).read()
    for side in ("west", "north", "east", "south"):
        match = re.search(r"set\s+" + side + r"_pads\s*\{([^}]*)\}", text)
        order[side] = match.group(1).split() if match else []
    return order


def um(value, dbu):
    return value / dbu


def box_um(box, dbu):
    return [um(value, dbu) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def signal_pin_side(inst, dbu):
    """Edge of the placed macro on which its signal pins lie"""
    box = box_um(inst.getBBox(), dbu)
    ys = []
    xs = []
    transform = inst.getTransform()
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                centre = odb.Point((geometry.xMin() + geometry.xMax()) // 2, (geometry.yMin() + geometry.yMax()) // 2)
                transform.apply(centre)
                xs.append(um(centre.x(), dbu))
                ys.append(um(centre.y(), dbu))
    if not ys:
        return None
    distances = {
        "south": sum(y - box[1] for y in ys) / len(ys),
        "north": sum(box[3] - y for y in ys) / len(ys),
        "west": sum(x - box[0] for x in xs) / len(xs),
        "east": sum(box[2] - x for x in xs) / len(xs),
    }
    return min(distances, key=distances.get)


def pin_centre_x(inst, name, dbu):
    mterm = inst.getMaster().findMTerm(name)
    if mterm is None:
        return None
    geometry = mterm.getMPins()[0].getGeometry()[0]
    centre = odb.Point((geometry.xMin() + geometry.xMax()) // 2, (geometry.yMin() + geometry.yMax()) // 2)
    inst.getTransform().apply(centre)
    return um(centre.x(), dbu)


def check_settings(settings):
    check("MAX_ROUTING_LAYER is Metal5", settings.get("MAX_ROUTING_LAYER") == "Metal5", settings.get("MAX_ROUTING_LAYER", "unset"))
    check("DONT_BUFFER_PORTS is 1", settings.get("DONT_BUFFER_PORTS") == "1")
    check("pads are dont_use", "sg13g2_IOPad*" in settings.get("DONT_USE_CELLS", "").split())
    check("GPL_TIMING_DRIVEN is 1", settings.get("GPL_TIMING_DRIVEN") == "1")
    check("scan replacement hook is set", "scan" in settings.get("POST_FLOORPLAN_TCL", ""))


def check_outline(block, settings, dbu):
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    die_size = (die[2] - die[0], die[3] - die[1])
    core_size = (core[2] - core[0], core[3] - core[1])
    print(f"      die {die_size[0]:.2f} x {die_size[1]:.2f} um, core {core_size[0]:.2f} x {core_size[1]:.2f} um")
    planned_die = [float(value) for value in settings.get("DIE_AREA", "0 0 0 0").split()]
    planned_core = [float(value) for value in settings.get("CORE_AREA", "0 0 0 0").split()]
    check("die as set", all(abs(a - b) < 0.01 for a, b in zip(die, planned_die)), f"set {planned_die}")
    check("core as set", all(abs(a - b) < SNAP for a, b in zip(core, planned_core)), f"set {planned_core}")
    check("die is square", abs(die_size[0] - die_size[1]) < 0.01)
    check("core is square", abs(core_size[0] - core_size[1]) < SNAP)
    check("die holds 18 pads a side", die_size[0] >= 2080.0, f"{die_size[0]:.0f} um")
    margin = die_size[0] - core_size[0]
    check("die is core + about 700 um", 680.0 <= margin <= 720.0, f"{margin:.1f} um")
    return die, core


def check_pads(block, order, core, dbu):
    pads = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getType().startswith("PAD")
            and not inst.getMaster().getType().startswith("PAD_SPACER") and inst.getMaster().getName().startswith("sg13g2_IOPad")}
    listed = sum(order.values(), [])
    check("72 pads listed", len(listed) == 72 and len(set(listed)) == 72, f"{len(listed)} listed")
    check("every pad cell listed", set(pads) == set(listed), ", ".join(sorted(set(pads) ^ set(listed))[:6]))
    clearance = []
    for side, names in order.items():
        placed = [pads[name] for name in names if name in pads]
        boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in placed}
        if side == "west":
            on_side = all(box[2] < core[0] for box in boxes.values())
            along = sorted(boxes, key=lambda name: boxes[name][1])
            clearance += [core[0] - box[2] for box in boxes.values()]
        elif side == "east":
            on_side = all(box[0] > core[2] for box in boxes.values())
            along = sorted(boxes, key=lambda name: boxes[name][1])
            clearance += [box[0] - core[2] for box in boxes.values()]
        elif side == "north":
            on_side = all(box[1] > core[3] for box in boxes.values())
            along = sorted(boxes, key=lambda name: boxes[name][0])
            clearance += [box[1] - core[3] for box in boxes.values()]
        else:
            on_side = all(box[3] < core[1] for box in boxes.values())
            along = sorted(boxes, key=lambda name: boxes[name][0])
            clearance += [core[1] - box[3] for box in boxes.values()]
        check(f"{side} pads on their side", on_side and len(placed) == len(names) == 18, f"{len(placed)} placed")
        check(f"{side} pads in order", along == names)
    least = min(clearance) if clearance else 0.0
    check("pad-to-core clearance", least >= MIN_PAD_CLEARANCE, f"{least:.1f} um, at least {MIN_PAD_CLEARANCE}")
    clock = pads.get("u_pad_core_clk")
    if clock:
        box = box_um(clock.getBBox(), dbu)
        centre = (core[0] + core[2]) / 2
        offset = abs((box[0] + box[2]) / 2 - centre)
        check("core_clk pad at the middle of the north side", offset <= 110.0, f"{offset:.0f} um from the centre")
    else:
        check("core_clk pad at the middle of the north side", False, "no u_pad_core_clk")
    return pads


def check_banks(block, core, dbu):
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK]
    check("eight coefficient banks", len(banks) == 8, f"{len(banks)} found")
    centre = (core[0] + core[2]) / 2
    by_lane = {}
    for inst in banks:
        match = re.search(r"g_lane\\?\[(\d+)\\?\]", inst.getName())
        if not match:
            check(f"lane index of {inst.getName()}", False)
            continue
        by_lane[int(match.group(1))] = inst
    for lane, inst in sorted(by_lane.items()):
        box = box_um(inst.getBBox(), dbu)
        want_west = lane < 4
        west = box[2] <= centre
        orient = inst.getOrient()
        want_orient = "R0" if lane % 2 == 0 else "MX"
        check(f"bank {lane} column and orientation", west == want_west and orient == want_orient,
              f"{'west' if west else 'east'} {orient}")
        check(f"bank {lane} placement fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"))
    for first in (0, 2, 4, 6):
        if first in by_lane and first + 1 in by_lane:
            upper = by_lane[first]
            lower = by_lane[first + 1]
            upper_box = box_um(upper.getBBox(), dbu)
            lower_box = box_um(lower.getBBox(), dbu)
            facing = (upper_box[1] > lower_box[3] and signal_pin_side(upper, dbu) == "south"
                      and signal_pin_side(lower, dbu) == "north")
            channel = upper_box[1] - lower_box[3]
            check(f"banks {first} and {first + 1} face across their channel", facing, f"{channel:.1f} um channel")
    return banks


def check_histories(block, banks, dbu):
    histories = [inst for inst in block.getInsts() if inst.getMaster().getName() == HISTORY]
    check("two history memories", len(histories) == 2, f"{len(histories)} found")
    top_of_banks = max((box_um(inst.getBBox(), dbu)[3] for inst in banks), default=0.0)
    for inst in histories:
        match = re.search(r"u_ram(\d)", inst.getName())
        index = int(match.group(1)) if match else -1
        box = box_um(inst.getBBox(), dbu)
        side = signal_pin_side(inst, dbu)
        want = "south" if index == 0 else "north"
        check(f"history {index} orientation", side == want and box[1] > top_of_banks,
              f"{inst.getOrient()}, pins face {side}")


def check_afes(block, pads, core, dbu):
    afes = [inst for inst in block.getInsts() if inst.getMaster().getName() == AFE]
    check("two AFEs", len(afes) == 2, f"{len(afes)} found")
    keep_out = []
    for inst in afes:
        box = box_um(inst.getBBox(), dbu)
        keep_out.append((inst, box))
        side = signal_pin_side(inst, dbu)
        check(f"{inst.getName()} on the south edge", abs(box[1] - core[1]) < 0.01, f"{box[1] - core[1]:.2f} um above the core edge")
        check(f"{inst.getName()} pins face north", side == "north", f"{inst.getOrient()}, pins face {side}")
        pair = re.search(r"u_afe(\d)", inst.getName()).group(1)
        names = [f"u_pad_{name}" for name in (f"line{pair}_p", f"line{pair}_n", f"ref{pair}_hi", f"ref{pair}_lo",
                                               f"ref{pair}_cm", f"avdd12_{pair}", f"avdd33_{pair}", f"avss_{pair}")]
        centres = [sum(box_um(pads[name].getBBox(), dbu)[0::2]) / 2 for name in names if name in pads]
        under = len(centres) == 8 and abs(sum(centres) / 8 - (box[0] + box[2]) / 2) < 5.0
        check(f"{inst.getName()} above its eight pads", under)
        pin_x = pin_centre_x(inst, "sample_clk", dbu)
        clock_pad = pads.get("u_pad_sample_clk")
        if pin_x is None or clock_pad is None:
            check(f"{inst.getName()} sample_clk pin faces its pad", False, "pin or pad missing")
        else:
            pad_x = sum(box_um(clock_pad.getBBox(), dbu)[0::2]) / 2
            afe_x = (box[0] + box[2]) / 2
            check(f"{inst.getName()} sample_clk pin faces its pad", (pin_x - afe_x) * (pad_x - afe_x) > 0,
                  f"{inst.getOrient()}")

    # Halo and routing over the AFEs
    cells_in_halo = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType().startswith("PAD") or not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), dbu)
        for _, afe_box in keep_out:
            halo = [afe_box[0] - AFE_HALO, afe_box[1] - AFE_HALO, afe_box[2] + AFE_HALO, afe_box[3] + AFE_HALO]
            if overlaps(box, halo):
                cells_in_halo += 1
    check("AFE halo free of cells", cells_in_halo == 0, f"{cells_in_halo} cells within {AFE_HALO} um")

    wires_over = []
    for net in block.getNets():
        if net.getName() in AFE_SUPPLIES:
            continue
        for swire in net.getSWires():
            for wire_box in swire.getWires():
                box = box_um(wire_box, dbu)
                for inst, afe_box in keep_out:
                    inner = [afe_box[0] + AFE_PIN_DEPTH, afe_box[1] + AFE_PIN_DEPTH,
                             afe_box[2] - AFE_PIN_DEPTH, afe_box[3] - AFE_PIN_DEPTH]
                    if overlaps(box, inner):
                        wires_over.append(f"{net.getName()} on {wire_box.getTechLayer().getName() if wire_box.getTechLayer() else 'via'} over {inst.getName()}")
        # A routed wire may reach into an AFE pin, which lies within 2 um of
        # the edge, but no further
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    box = box_um(shape.shape.getBox(), dbu)
                    for inst, afe_box in keep_out:
                        inner = [afe_box[0] + AFE_PIN_DEPTH, afe_box[1] + AFE_PIN_DEPTH,
                                 afe_box[2] - AFE_PIN_DEPTH, afe_box[3] - AFE_PIN_DEPTH]
                        if overlaps(box, inner):
                            wires_over.append(f"{net.getName()} over {inst.getName()}")
    check("no grid or routing over the AFEs", not wires_over, "; ".join(wires_over[:3]))

    for inst, afe_box in keep_out:
        blocked = set()
        for obs in inst.getMaster().getObstructions():
            layer = obs.getTechLayer()
            if layer is not None:
                blocked.add(layer.getName())
        for obstruction in block.getObstructions():
            box = box_um(obstruction.getBBox(), dbu)
            if box[0] <= afe_box[0] and box[1] <= afe_box[1] and box[2] >= afe_box[2] and box[3] >= afe_box[3]:
                blocked.add(obstruction.getBBox().getTechLayer().getName())
        missing = [layer for layer in SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"] if layer not in blocked]
        check(f"every layer blocked over {inst.getName()}", not missing, ", ".join(missing))


def check_macros_legal(block, core, dbu):
    grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    off_grid = [inst.getName() for inst in macros
                if any(value % grid for value in (inst.getBBox().xMin(), inst.getBBox().yMin()))]
    check("macros on the manufacturing grid", not off_grid, ", ".join(off_grid[:3]))
    outside = [inst.getName() for inst in macros if not all(
        (box_um(inst.getBBox(), dbu)[0] >= core[0] - 0.01, box_um(inst.getBBox(), dbu)[1] >= core[1] - 0.01,
         box_um(inst.getBBox(), dbu)[2] <= core[2] + 0.01, box_um(inst.getBBox(), dbu)[3] <= core[3] + 0.01))]
    check("macros inside the core", not outside, ", ".join(outside[:3]))
    overlapping = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(box_um(first.getBBox(), dbu), box_um(second.getBBox(), dbu)):
                overlapping.append(f"{first.getName()} and {second.getName()}")
    check("macros overlap nothing", not overlapping, "; ".join(overlapping[:2]))


def covers(intervals, low, high):
    reach = low
    for start, end in sorted(intervals):
        if start > reach + 0.01:
            return False
        reach = max(reach, end)
    return reach >= high - 0.01


def check_ring(block, core, dbu):
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        sides = {"south": [], "north": [], "west": [], "east": []}
        for swire in net.getSWires() if net else []:
            for wire_box in swire.getWires():
                if wire_box.isVia() or wire_box.getTechLayer().getName() not in ("TopMetal1", "TopMetal2"):
                    continue
                box = box_um(wire_box, dbu)
                if box[3] <= core[1]:
                    sides["south"].append((box[0], box[2]))
                elif box[1] >= core[3]:
                    sides["north"].append((box[0], box[2]))
                elif box[2] <= core[0]:
                    sides["west"].append((box[1], box[3]))
                elif box[0] >= core[2]:
                    sides["east"].append((box[1], box[3]))
        broken = [side for side, spans in sides.items()
                  if not covers(spans, core[0] if side in ("south", "north") else core[1],
                                core[2] if side in ("south", "north") else core[3])]
        check(f"{name} core ring unbroken", not broken, ", ".join(broken))


def check_supplies(block):
    open_pins = []
    for inst in block.getInsts():
        for pin in inst.getITerms():
            if pin.getSigType() in ("POWER", "GROUND") and pin.getNet() is None:
                open_pins.append(f"{inst.getName()}/{pin.getMTerm().getName()}")
    check("every supply pin connected", not open_pins, f"{len(open_pins)} open, e.g. {open_pins[:2]}")


def check_utilization(block, core, dbu):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("PAD") or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master.getName().startswith("bondpad"):
            continue
        box = box_um(inst.getBBox(), dbu)
        if box[0] >= core[0] - 0.01 and box[2] <= core[2] + 0.01 and box[1] >= core[1] - 0.01 and box[3] <= core[3] + 0.01:
            area += (box[2] - box[0]) * (box[3] - box[1])
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    low, high = UTILIZATION_RANGE
    check("utilization near the 52% start", low <= utilization <= high, f"{utilization * 100:.1f}%, window {low * 100:.0f} to {high * 100:.0f}%")


CHAIN_COUNT = 4
# A synchronizer pair stays whole when the chains are cut, so lengths may
# differ by a flop or two.
CHAIN_BALANCE = 3
LINK_CELLS = ("sg13g2_buf_", "sg13g2_dlygate")


def clock_pad(net):
    """Pad that drives a clock net, through buffers and inverters"""
    while net is not None:
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        master = drivers[0].getMaster().getName()
        if master.startswith("sg13g2_IOPad"):
            return drivers[0].getName()
        if not re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", master):
            return None
        net = drivers[0].findITerm("A").getNet()
    return None


def chain_sinks(net):
    """Scan inputs that a net reaches through buffers and delay cells"""
    sinks = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith(LINK_CELLS) or (inst.getName().startswith("scan_out_gate_") and pin == "A"):
                output = [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
                pending += output
            elif (master.startswith("sg13g2_sdf") and pin == "SCD") or (master.startswith("sg13g2_dl") and pin == "D") \
                    or (inst.getName().startswith("u_pad_scan_out_") and pin == "c2p"):
                sinks.append(iterm)
    return sinks


def trace_chain(block, index):
    """Cells from scan_in[index] to scan_out[index], or the reason the trace stopped"""
    pad = block.findInst(f"u_pad_scan_in_{index}")
    net = pad.findITerm("p2c").getNet() if pad else None
    cells = []
    seen = set()
    while net is not None:
        sinks = chain_sinks(net)
        if len(sinks) != 1:
            return cells, f"{len(sinks)} scan inputs after {cells[-1].getName() if cells else 'scan_in'}"
        inst = sinks[0].getInst()
        if inst.getName().startswith("u_pad_scan_out_"):
            if inst.getName() != f"u_pad_scan_out_{index}":
                return cells, f"ends at {inst.getName()}"
            return cells, None
        if inst.getName() in seen:
            return cells, f"loops at {inst.getName()}"
        seen.add(inst.getName())
        cells.append(inst)
        net = inst.findITerm("Q").getNet()
    return cells, f"open after {cells[-1].getName() if cells else 'scan_in'}"


def check_scan(block, stitched):
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?dfr", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    check("every flop is a scan flop", flops and not plain, f"{len(flops) - len(plain)} of {len(flops)}, e.g. {plain[:2]}")
    if not stitched:
        print("      chains not stitched at this stage")
        return

    # Trace every chain
    traced = {}
    lengths = []
    for index in range(CHAIN_COUNT):
        cells, problem = trace_chain(block, index)
        check(f"scan chain {index} runs from scan_in to scan_out", problem is None, problem or f"{len(cells)} cells")
        for inst in cells:
            traced.setdefault(inst.getName(), []).append(index)
        chain_flops = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")]
        lengths.append(len(chain_flops))

        # Clock changes only behind a lockup latch
        changes = 0
        unlatched = []
        previous = None
        for position, inst in enumerate(cells):
            if not inst.getMaster().getName().startswith("sg13g2_sdf"):
                continue
            clock = clock_pad(inst.findITerm("CLK").getNet())
            if previous is not None and clock != previous[0]:
                changes += 1
                latch = cells[position - 1]
                launch = clock_pad(latch.findITerm("GATE_N").getNet()) if latch.getMaster().getName() == "sg13g2_dllrq_1" else None
                if launch != previous[0]:
                    unlatched.append(inst.getName())
            previous = (clock, inst)
        latches = [inst for inst in cells if not inst.getMaster().getName().startswith("sg13g2_sdf")]
        check(f"scan chain {index} changes clock only behind a lockup latch",
              not unlatched and changes <= 1 and len(latches) == changes,
              f"{changes} changes, {len(latches)} latches, e.g. {unlatched[:1]}")

        # A synchronizer first stage feeds only its own second stage, which
        # may be behind a hold buffer or delay cell
        strays = []
        for position, inst in enumerate(cells):
            if "_sync.first_stage" not in inst.getName():
                continue
            after = cells[position + 1] if position + 1 < len(cells) else None
            feeds = inst.findITerm("Q").getNet()
            reached = after.findITerm("D").getNet() if after is not None else None
            while reached is not None and feeds is not None and reached.getName() != feeds.getName():
                drivers = [iterm.getInst() for iterm in reached.getITerms() if iterm.isOutputSignal()]
                if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith(LINK_CELLS):
                    reached = None
                    break
                reached = drivers[0].findITerm("A").getNet()
            if reached is None or feeds is None:
                strays.append(inst.getName())
        check(f"scan chain {index} passes each synchronizer pair in order", not strays, ", ".join(strays[:2]))

    # Each scan_out is gated by test_mode
    ungated = []
    for index in range(CHAIN_COUNT):
        pad = block.findInst(f"u_pad_scan_out_{index}")
        net = pad.findITerm("c2p").getNet() if pad else None
        gate = None
        while net is not None:
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                break
            if drivers[0].getMaster().getName().startswith("sg13g2_and2_"):
                gate = drivers[0]
                break
            if not drivers[0].getMaster().getName().startswith(LINK_CELLS):
                break
            net = drivers[0].findITerm("A").getNet()
        select = gate.findITerm("B").getNet() if gate is not None else None
        while select is not None:
            drivers = [iterm for iterm in select.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                select = None
            elif drivers[0].getInst().getName() == "u_pad_test_mode":
                break
            elif drivers[0].getInst().getMaster().getName().startswith(LINK_CELLS):
                select = drivers[0].getInst().findITerm("A").getNet()
            else:
                select = None
        if select is None:
            ungated.append(f"scan_out[{index}]")
    check("every scan_out gated by test_mode", not ungated, ", ".join(ungated))

    check("scan chains balanced", max(lengths) - min(lengths) <= CHAIN_BALANCE,
          f"{' '.join(str(length) for length in lengths)} flops, within {CHAIN_BALANCE}")
    missing = [inst.getName() for inst in flops if inst.getName() not in traced]
    repeated = [name for name, chains in traced.items() if len(chains) > 1]
    check("every scan flop on one chain", not missing and not repeated,
          f"{len(missing)} off, {len(repeated)} on two, e.g. {(missing + repeated)[:2]}")


def wire_shapes(wire):
    """Kind, name, layers and box of every shape of a routed wire"""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    patches = None
    layer = None
    rule = None
    half = 0
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            rule = None
            half = layer.getWidth() // 2
            point = None
        elif opcode == odb.dbWireDecoder.RULE:
            layer_rule = decoder.getRule()
            rule = layer_rule.getNonDefaultRule()
            half = layer_rule.getWidth() // 2
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()[:2]
                reach = half
            else:
                x, y, reach = decoder.getPoint_ext()[:3]
            if point is not None and (x, y) != point[:2]:
                yield "wire", layer.getName(), [layer.getName()], segment_box(point, (x, y, reach), half)
            point = (x, y, reach)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bounds = via.getBBox()
            box = (point[0] + bounds.xMin(), point[1] + bounds.yMin(), point[0] + bounds.xMax(), point[1] + bounds.yMax())
            yield "via", via.getName(), via_layers(via), box
            layer = decoder.getLayer()
            layer_rule = rule.getLayerRule(layer) if rule is not None else None
            half = (layer_rule or layer).getWidth() // 2
            point = (point[0], point[1], half)
        elif opcode == odb.dbWireDecoder.RECT:
            if patches is None:
                patches = raw_patches(wire)
            deltas = next(patches)
            box = (point[0] + deltas[0], point[1] + deltas[1], point[0] + deltas[2], point[1] + deltas[3])
            yield "patch", layer.getName(), [layer.getName()], box


# The Python decoder cannot return the corners of a patch (RECT), so they are
# read from the raw wire data, in which the RECT opcode (14 in the low five
# bits) holds the first corner offset and three operands follow it.
def raw_patches(wire):
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            yield [wire.getData(index + step) for step in range(4)]


def via_layers(via):
    layers = {shape.getTechLayer().getName() for shape in via.getBoxes()}
    return sorted(layers | {via.getBottomLayer().getName(), via.getTopLayer().getName()})


def segment_box(start, end, half):
    """Box of a wire segment, each end carried past its point by its extension"""
    low, high = sorted([start, end])
    if low[1] == high[1]:
        return (low[0] - low[2], low[1] - half, high[0] + high[2], low[1] + half)
    low, high = sorted([start, end], key=lambda point: point[1])
    if low[0] == high[0]:
        return (low[0] - half, low[1] - low[2], low[0] + half, high[1] + high[2])
    reach = max(half, start[2], end[2])
    return (min(start[0], end[0]) - reach, min(start[1], end[1]) - reach,
            max(start[0], end[0]) + reach, max(start[1], end[1]) + reach)


def swire_shapes(swire):
    for wire_box in swire.getWires():
        box = (wire_box.xMin(), wire_box.yMin(), wire_box.xMax(), wire_box.yMax())
        if wire_box.isVia():
            via = wire_box.getTechVia() or wire_box.getBlockVia()
            yield "special via", via.getName(), via_layers(via), box
        else:
            layer = wire_box.getTechLayer().getName()
            yield "special wire", layer, [layer], box


def within_outlines(box, outlines):
    """Whether a box lies inside the union of the outlines"""
    pieces = [box]
    for outline in outlines:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, outline):
                remaining.append(piece)
                continue
            x0, y0, x1, y1 = piece
            if x0 < outline[0]:
                remaining.append((x0, y0, outline[0], y1))
                x0 = outline[0]
            if x1 > outline[2]:
                remaining.append((outline[2], y0, x1, y1))
                x1 = outline[2]
            if y0 < outline[1]:
                remaining.append((x0, y0, x1, outline[1]))
            if y1 > outline[3]:
                remaining.append((x0, outline[3], x1, y1))
        pieces = remaining
    return not pieces


def check_routed_layers(block, dbu):
    tech = block.getTech()
    names = [layer.getName() for layer in tech.getLayers()]
    above = names[names.index("Metal5") + 1:] if "Metal5" in names else []
    check("layers above Metal5 are TopVia1 to TopMetal2", above == UPPER_LAYERS, " ".join(above) or "no Metal5")

    # Outlines of the pad and bond-pad cells
    outlines = []
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(PAD_MASTERS):
            bounds = inst.getBBox()
            outlines.append((bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax()))
    print(f"      {len(outlines)} pad and bond-pad cells")

    # Signal shapes above Metal5
    checked = 0
    in_pads = 0
    offenders = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        checked += 1
        shapes = []
        if net.getWire() is not None:
            shapes = list(wire_shapes(net.getWire()))
        for swire in net.getSWires():
            shapes += list(swire_shapes(swire))
        for kind, name, layers, box in shapes:
            if not set(layers) & set(UPPER_LAYERS):
                continue
            # The stub that joins an analog net to its bond pad crosses from
            # the bond pad into the pad cell, so the outlines count together.
            if within_outlines(box, outlines):
                in_pads += 1
                continue
            offenders.append(net.getName())
            corners = [f"{um(value, dbu):.3f}" for value in box]
            print(f"      {net.getName()}  {kind} {name}  ({corners[0]}, {corners[1]}) ({corners[2]}, {corners[3]}) um  "
                  f"on {' '.join(layer for layer in UPPER_LAYERS if layer in layers)}")
    print(f"      {checked} signal and clock nets, {in_pads} shapes above Metal5 inside pad cells")
    count = len(offenders)
    nets = len(set(offenders))
    check("signal wiring on Metal1 to Metal5 outside the pads", not offenders,
          f"{count} shape{'' if count == 1 else 's'} above Metal5 on {nets} net{'' if nets == 1 else 's'}")


def read_block(path):
    """Top block of a database, or None when the file cannot be read"""
    if not os.path.isfile(path):
        print(f"FAIL  {path} is missing")
        return None

    # Try the file in a child first: read_db aborts the whole process on a
    # damaged database, which would end the check without a FAIL line.
    sys.stdout.flush()
    child = os.fork()
    if child == 0:
        trial = odb.dbDatabase.create()
        odb.read_db(trial, path)
        os._exit(0 if trial.getChip() is not None and trial.getChip().getBlock() is not None else 1)
    _, status = os.waitpid(child, 0)
    if status != 0:
        print(f"FAIL  {path} is not a readable database with a block")
        return None

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help="placed database")
    parser.add_argument("--config")
    parser.add_argument("--pads")
    parser.add_argument("--stitched", action="store_true", help="scan chains are stitched")
    parser.add_argument("--pending", help="list of pending rows, whose listed checks are reported as open")
    parser.add_argument("--routed", help="routed database, whose signal wiring must stay on Metal1 to Metal5")
    args = parser.parse_args()
    if not args.odb and not args.routed:
        parser.error("give --odb, --routed or both")
    if args.odb and not (args.config and args.pads):
        parser.error("--odb needs --config and --pads")

    if args.pending:
        if not os.path.isfile(args.pending):
            print(f"FAIL  {args.pending} is missing")
            sys.exit(1)
        for line in open(args.pending):
            if line.strip():
                pending_rows.add(line.split()[0])

    if args.odb:
        for path in (args.config, args.pads):
            if not os.path.isfile(path):
                print(f"FAIL  {path} is missing")
                sys.exit(1)
        settings = read_settings(args.config)
        order = read_pad_order(args.pads)
        block = read_block(args.odb)
        if block is None:
            sys.exit(1)
        dbu = block.getDbUnitsPerMicron()
        print(f"Checking {args.odb}")

        check_settings(settings)
        _, core = check_outline(block, settings, dbu)
        pads = check_pads(block, order, core, dbu)
        banks = check_banks(block, core, dbu)
        check_histories(block, banks, dbu)
        check_afes(block, pads, core, dbu)
        check_macros_legal(block, core, dbu)
        check_supplies(block)
        check_ring(block, core, dbu)
        check_utilization(block, core, dbu)
        check_scan(block, args.stitched)

    if args.routed:
        block = read_block(args.routed)
        if block is None:
            failures.append(args.routed)
        else:
            print(f"Checking layers in {args.routed}")
            check_routed_layers(block, block.getDbUnitsPerMicron())

    print(f"{len(failures)} failed, {len(listed)} open as listed misses")
    sys.exit(1 if failures else 0)


main()
