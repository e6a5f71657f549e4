#!/usr/bin/env python3
# Hand-off view checks

import argparse
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
from check_afe_views import parse_liberty, read_macro_lef, table_values  # noqa: E402

DESIGN = "shdsl_ec_chip"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "scan_shift"]
PVT = {"slow_1p08V_125C": (1.08, 125.0), "typ_1p20V_25C": (1.20, 25.0), "fast_1p32V_m40C": (1.32, -40.0)}
SRAM_CORNER = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C", "fast_1p32V_m40C": "fast_1p32V_m55C"}
IO_CORNER = {"slow_1p08V_125C": "slow_1p08V_3p0V_125C", "typ_1p20V_25C": "typ_1p2V_3p3V_25C",
             "fast_1p32V_m40C": "fast_1p32V_3p6V_m40C"}
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "IOVDD": "POWER", "IOVSS": "GROUND",
            "AVDD12": "POWER", "AVDD33": "POWER", "AVSS": "GROUND"}

# AFE views and where the sign-off took them from
AFE_SOURCES = {"afe/afe_line.lef": "views/afe_line.lef",
               "afe/afe_channel_pkg.sv": "tb/afe_channel_pkg.sv",
               "afe/afe_line_model.sv": "tb/afe_line_model.sv"}
for _corner in CORNERS:
    AFE_SOURCES[f"afe/afe_line_{_corner}.lib"] = f"views/afe_line_{_corner}.lib"

# AFE pin figures, as the pin report states them
AFE_CLOCK = "<= 3.5 ns"
AFE_OUTPUTS = ["rx_strobe"] + [f"rx_sample[{bit}]" for bit in range(16)]
AFE_INPUTS = ["tx_strobe"] + [f"tx_code[{bit}]" for bit in range(5)]
AFE_FIGURES = {("output", "setup"): "valid 2.4 ns", ("output", "hold"): "earliest 0 ns",
               ("input", "setup"): "setup 1.5 ns", ("input", "hold"): "hold 0.2 ns"}

# The model's input checks carry no derate and each output keeps only its
# latest path, so its slack at the host ports may exceed that of the netlist
# by this much (ns). The missing 5% derate grows with the clock latency: it
# made the model 0.16 ns optimistic at the slow corner on route_12 and
# 0.22 ns on route_15, whose tree is 0.27 ns later.
MODEL_TOLERANCE = 0.25

# Parasitic scaling of the slow and fast corners against typical
CAP_SCALE = {"slow_1p08V_125C": 1.12, "fast_1p32V_m40C": 0.88}

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"

failures = []
checks = 0
start = time.time()


def report(name, ok, detail=""):
    global checks
    checks += 1
    status = "PASS" if ok else "FAIL"
    print(f"{status} {name}" + (f": {detail}" if detail else ""), flush=True)
    if not ok:
        failures.append(name)
    return ok


def section(title):
    print(f"-- {title} [{time.time() - start:.0f} s]", flush=True)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def run_tool(command, env, log):
    """Run a tool session, keep its log and return its output, or None when it fails."""
    full_env = dict(os.environ, **env)
    result = subprocess.run(command, env=full_env, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"   {' '.join(command)} stopped with status {result.returncode}, see {log}", flush=True)
        return None
    return result.stdout


def guarded(name, function, *args):
    # A view that cannot be read fails its check and leaves the others to run.
    try:
        return function(*args)
    except (OSError, ValueError, IndexError, KeyError, AttributeError, TypeError) as error:
        report(f"{name} readable", False, f"{type(error).__name__}: {error}")
        return None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def short(names, limit=6):
    names = sorted(names, key=natural)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


# Readers

def verilog_ports(path):
    """Module name and port bits of a netlist's top module, read from its head."""
    with open(path) as stream:
        head = stream.read(1 << 16)
    module = re.search(r"^module\s+(\S+)\s*\(", head, re.M)
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", head, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return (module.group(1) if module else None), ports


def liberty_cell(path):
    library = parse_liberty(path.read_text())
    cells = library.find("cell")
    return library, (cells[0] if cells else None)


def liberty_pins(library, cell):
    """Each pin bit of a cell, a bus without bit pins standing for each of its bits."""
    types = {group.args[0]: group for group in library.find("type")}
    pins = {pin.args[0]: pin for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        bits = bus.find("pin")
        for pin in bits:
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins[pin.args[0]] = pin
        kind = types.get(bus.attributes.get("bus_type"))
        if not bits and kind is not None:
            ends = sorted(int(float(kind.attributes[key])) for key in ("bit_from", "bit_to"))
            for bit in range(ends[0], ends[1] + 1):
                pins[f"{bus.args[0]}[{bit}]"] = bus
    return pins


def arcs(pin, timing_type):
    return [timing for timing in pin.find("timing") if timing.attributes.get("timing_type") == timing_type]


def first_value(timing, table):
    groups = timing.find(table)
    values = table_values(groups[0]) if groups else []
    return values[0] if values else None


def die_size():
    text = (ROOT / "flow/config.mk").read_text()
    values = re.search(r"^export DIE_AREA\s*=\s*([-\d. ]+)$", text, re.M).group(1).split()
    return float(values[2]) - float(values[0]), float(values[3]) - float(values[1])


def label_layers():
    """GDS layer and datatype of each routing layer's labels, from the platform's layer map."""
    layers = {}
    for line in (PLATFORM / "sg13g2.map").read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            layers[(int(words[2]), int(words[3]))] = words[1][:-4]
    return layers


def port_lines(text):
    result = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "PORT":
            value = None if words[4] == "none" else float(words[4])
            result[(words[1], words[2], words[3])] = value
    return result


# Checks

def check_files(views, expected):
    section(f"files in {views}")
    present = {}
    for name in expected:
        path = views / name
        ok = path.is_file() and path.stat().st_size > 0
        report(f"{name} present", ok, f"{path.stat().st_size} bytes" if ok else "missing or empty")
        present[name] = ok
    return present


def check_manifest(views, expected):
    section("manifest")
    path = views / "MANIFEST.tsv"
    if not path.is_file():
        report("manifest readable", False, "missing")
        return
    header = {}
    listed = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("# ") and len(fields) >= 2:
            header[fields[0][2:]] = fields[1:]
        elif len(fields) == 3 and fields[0] != "file":
            listed[fields[0]] = (fields[1], fields[2])
    run = header.get("run", [""])[0]
    commit = header.get("commit", [""])[0]
    report("manifest names the run", bool(run), run)
    report("manifest names the commit", re.fullmatch(r"[0-9a-f]{40}(-dirty)?", commit) is not None, commit)
    report("manifest names the database", "database" in header, " ".join(header.get("database", [])))
    on_disk = {str(item.relative_to(views)) for item in views.rglob("*") if item.is_file() and item.name != "MANIFEST.tsv"}
    report("every file in the folder is listed", not on_disk - set(listed), short(on_disk - set(listed)))
    report("every expected view is listed", not set(expected) - {"MANIFEST.tsv"} - set(listed),
           short(set(expected) - {"MANIFEST.tsv"} - set(listed)))
    wrong = []
    for name, (size, sha) in sorted(listed.items()):
        item = views / name
        if not item.is_file():
            wrong.append(f"{name} (missing)")
        elif str(item.stat().st_size) != size:
            wrong.append(f"{name} (size {item.stat().st_size}, listed {size})")
        elif digest(item) != sha:
            wrong.append(f"{name} (sha256 differs)")
    report(f"{len(listed)} listed files match their size and sha256", not wrong and bool(listed), short(wrong, 4))


def check_afe_views(views):
    section("AFE views against those of the sign-off")
    for name, source in AFE_SOURCES.items():
        copy = views / name
        if not copy.is_file():
            report(f"{name} same as {source}", False, "missing")
            continue
        report(f"{name} same as {source}", digest(copy) == digest(ROOT / source))

    # Figures in the AFE Liberty
    for corner in CORNERS:
        path = views / f"afe/afe_line_{corner}.lib"
        if not path.is_file():
            report(f"AFE figures at {corner}", False, "missing")
            continue
        library, cell = liberty_cell(path)
        pins = liberty_pins(library, cell)
        problems = []
        for name in AFE_OUTPUTS:
            found = sorted(first_value(timing, "cell_rise") for timing in arcs(pins[name], "rising_edge")) \
                if name in pins else []
            if found != [0.0, 2.4]:
                problems.append(f"{name} clk to output {found}")
        for name in AFE_INPUTS:
            if name not in pins:
                problems.append(f"{name} missing")
                continue
            setup = [first_value(timing, "rise_constraint") for timing in arcs(pins[name], "setup_rising")]
            hold = [first_value(timing, "rise_constraint") for timing in arcs(pins[name], "hold_rising")]
            if setup != [1.5] or hold != [0.2]:
                problems.append(f"{name} setup {setup} hold {hold}")
        report(f"AFE Liberty at {corner}: clk to output 2.4 ns latest and 0 ns earliest, setup 1.5 ns, hold 0.2 ns",
               not problems, short(problems, 3))


def check_afe_reports(views):
    section("AFE pin reports")
    row = re.compile(r"^(\S+)\s+(u_afe\d/\S+)\s+(arrive|setup|hold)\s+(.+?)\s{2,}(.+?)\s+(PASS|FAIL)\b")
    expected = {}
    for afe in ("u_afe0", "u_afe1"):
        expected[(f"{afe}/clk", "arrive")] = AFE_CLOCK
        for names, kind in ((AFE_OUTPUTS, "output"), (AFE_INPUTS, "input")):
            for name in names:
                for check in ("setup", "hold"):
                    expected[(f"{afe}/{name}", check)] = AFE_FIGURES[(kind, check)]
    for corner in CORNERS:
        path = views / f"afe/afe_pins_{corner}.rpt"
        if not path.is_file():
            report(f"AFE pin report at {corner}", False, "missing")
            continue
        text = path.read_text()
        rows = {}
        for line in text.splitlines():
            match = row.match(line)
            if match and match.group(1) == corner:
                rows[(match.group(2), match.group(3))] = (match.group(4), match.group(5), match.group(6))
        report(f"report at {corner} is for mode func with parasitics of this corner",
               f"Corner {corner}, mode func" in text and f"spef/{corner}.spef" in text)
        missing = [f"{pin} {check}" for pin, check in expected if (pin, check) not in rows]
        report(f"report at {corner} gives all {len(expected)} AFE pin checks", not missing and len(rows) == len(expected),
               f"{len(rows)} rows" + (f", missing {short(missing, 3)}" if missing else ""))
        wrong = [f"{pin} {check} '{rows[(pin, check)][0]}'" for (pin, check), figure in expected.items()
                 if (pin, check) in rows and rows[(pin, check)][0] != figure]
        report(f"every pin at {corner} is held to its figure", not wrong, short(wrong, 3))
        failed = [f"{pin} {check}" for (pin, check), value in rows.items() if value[2] != "PASS"]
        arrivals = [float(value[1].split()[0]) for (pin, check), value in rows.items() if check == "arrive"
                    and value[1].split()[0].replace(".", "", 1).isdigit()]
        slacks = {check: min((float(value[1].split()[1]) for (pin, kind), value in rows.items()
                               if kind == check and value[1].startswith("slack")), default=float("nan"))
                  for check in ("setup", "hold")}
        report(f"every AFE pin check passes at {corner}", not failed and "AFE pins: PASS" in text,
               (f"failed {short(failed, 3)}" if failed else
                f"clock arrival up to {max(arrivals, default=0):.3f} ns, worst setup slack {slacks['setup']:.3f} ns, "
                f"worst hold slack {slacks['hold']:.3f} ns"))


def check_ports(views, present):
    section("ports of the netlists, LEF and Liberty")
    netlist = views / f"{DESIGN}.v"
    power = views / f"{DESIGN}_power.v"
    if not (present.get(f"{DESIGN}.v") and present.get(f"{DESIGN}_power.v")):
        report("netlist ports readable", False, "a netlist is missing")
        return None
    module, ports = verilog_ports(netlist)
    power_module, power_ports = verilog_ports(power)
    report("netlist top module", module == DESIGN, str(module))
    report("netlist with supplies has the same top module", power_module == DESIGN, str(power_module))
    expected = dict(ports, **{name: "inout" for name in SUPPLIES})
    report(f"netlist with supplies adds exactly the supply ports {short(SUPPLIES, 7)}",
           power_ports == expected,
           f"{len(ports)} signal ports, {len(power_ports)} with supplies")

    # Abstract LEF
    width, height = die_size()
    if present.get(f"{DESIGN}.lef"):
        macro = read_macro_lef(views / f"{DESIGN}.lef")
        size = macro["attributes"].get("SIZE", [])
        report(f"LEF macro {DESIGN}, class BLOCK, {width:g} x {height:g} um as the die",
               macro["name"] == DESIGN and macro["attributes"].get("CLASS") == ["BLOCK"]
               and len(size) == 3 and float(size[0]) == width and float(size[2]) == height,
               f"{macro['name']} {' '.join(macro['attributes'].get('CLASS', []))} {' '.join(size)}")
        pins = macro["pins"]
        report("LEF pins are the netlist's ports", set(pins) == set(power_ports),
               short(set(pins) ^ set(power_ports)))
        wrong = [name for name, direction in ports.items() if name in pins and pins[name]["direction"] != direction]
        report("LEF pin directions match the netlist", not wrong, short(wrong))
        wrong = [name for name, use in SUPPLIES.items() if pins.get(name, {}).get("use") != use]
        report("LEF supply pins are POWER or GROUND", not wrong, short(wrong))
    else:
        macro = None
        report("LEF readable", False, "missing")

    # Liberty models
    for corner in CORNERS:
        path = views / f"{DESIGN}_{corner}.lib"
        if not path.is_file():
            report(f"Liberty pins at {corner}", False, "missing")
            continue
        library, cell = liberty_cell(path)
        pins = liberty_pins(library, cell)
        wrong = [name for name, direction in ports.items()
                 if name in pins and pins[name].attributes.get("direction") != direction]
        report(f"Liberty pins at {corner} are the netlist's ports, same directions",
               set(pins) == set(power_ports) and not wrong, short((set(pins) ^ set(power_ports)) | set(wrong)))
    return power_ports, macro


def check_liberty_corners(views):
    section("Liberty models at the three corners")
    delays = {}
    for corner in CORNERS:
        path = views / f"{DESIGN}_{corner}.lib"
        if not path.is_file():
            report(f"Liberty at {corner}", False, "missing")
            continue
        library, cell = liberty_cell(path)
        voltage, temperature = PVT[corner]
        found = (float(library.attributes.get("nom_voltage", "nan")), float(library.attributes.get("nom_temperature", "nan")))
        report(f"{path.name}: library {DESIGN}_{corner} at {voltage:g} V, {temperature:g} C",
               library.args[0] == f"{DESIGN}_{corner}" and found == (voltage, temperature),
               f"{library.args[0]} at {found[0]:g} V, {found[1]:g} C")
        pins = liberty_pins(library, cell)
        delays[corner] = {}
        for name, pin in pins.items():
            for timing in arcs(pin, "rising_edge"):
                delays[corner][name] = first_value(timing, "cell_rise")
            for timing in arcs(pin, "max_clock_tree_path"):
                delays[corner][f"{name} tree"] = first_value(timing, "cell_rise")
        inputs = sorted(name for name, pin in pins.items() if arcs(pin, "setup_rising"))
        report(f"setup and hold arcs at {corner}",
               all(arcs(pins[name], "hold_rising") for name in inputs if name != "rst_n") and len(inputs) > 0,
               f"{len(inputs)} inputs with setup arcs")
    if len(delays) != len(CORNERS):
        return
    names = sorted(set.intersection(*(set(found) for found in delays.values())), key=natural)
    print(f"   {'first-load delay (ns)':<28}" + "".join(f"{corner:>18}" for corner in CORNERS))
    for name in names:
        if name in ("host_out_valid", "irq", "host_out_data[0]", "core_clk tree", "host_clk tree"):
            print(f"   {name:<28}" + "".join(f"{delays[corner][name]:>18.3f}" for corner in CORNERS))
    wrong = [name for name in names
             if not delays["slow_1p08V_125C"][name] > delays["typ_1p20V_25C"][name] > delays["fast_1p32V_m40C"][name]]
    report(f"every clock-to-output and tree arc is slowest at slow and fastest at fast ({len(names)} arcs)",
           not wrong and bool(names), short(wrong))


def check_spef(views):
    section("parasitics")
    totals = {}
    for flavour, folder, divider in (("routed database", "spef", "|"), ("netlist", "spef/netlist", "/")):
        for corner in CORNERS:
            path = views / folder / f"{corner}.spef"
            if not path.is_file():
                report(f"{folder}/{corner}.spef", False, "missing")
                continue
            design = found_divider = None
            nets = 0
            total = 0.0
            bare_slash = 0
            in_map = False
            with open(path) as stream:
                for line in stream:
                    if line.startswith("*D_NET"):
                        nets += 1
                        total += float(line.split()[2])
                    elif line.startswith("*DESIGN "):
                        design = line.split('"')[1]
                    elif line.startswith("*DIVIDER"):
                        found_divider = line.split()[1]
                    elif line.startswith("*NAME_MAP"):
                        in_map = True
                    elif in_map and line.startswith("*") and not line[1:2].isdigit():
                        in_map = False
                    if in_map and re.search(r"(?<!\\)/", line):
                        bare_slash += 1
            totals[(flavour, corner)] = (nets, total)
            ok = design == DESIGN and found_divider == divider and (divider == "|" or bare_slash == 0)
            report(f"{folder}/{corner}.spef for the {flavour}: design {design}, divider {found_divider}",
                   ok, f"{nets} nets, {total:.1f} pF wire capacitance"
                   + (f", {bare_slash} names with an unescaped /" if divider == "/" and bare_slash else ""))
    for flavour in ("routed database", "netlist"):
        if (flavour, "typ_1p20V_25C") not in totals:
            continue
        nets, typical = totals[(flavour, "typ_1p20V_25C")]
        for corner, scale in CAP_SCALE.items():
            if (flavour, corner) not in totals:
                continue
            other_nets, total = totals[(flavour, corner)]
            ratio = total / typical if typical else 0.0
            report(f"{flavour} capacitance at {corner} is {scale:g} of typical", abs(ratio - scale) < 0.01 and other_nets == nets,
                   f"{ratio:.4f}, {other_nets} nets against {nets}")
    same = all(totals.get(("netlist", corner)) == totals.get(("routed database", corner)) for corner in CORNERS)
    report("both parasitic files of a corner hold the same nets and capacitance", same)


def corner_libraries(views, corner):
    return [PLATFORM / f"lib/sg13g2_stdcell_{corner}.lib"] \
        + [KIT / f"sg13g2_sram/lib/{sram}_{SRAM_CORNER[corner]}.lib" for sram in SRAMS] \
        + [views / f"afe/afe_line_{corner}.lib", KIT / f"sg13g2_io/lib/sg13g2_io_{IO_CORNER[corner]}.lib"]


def cell_lefs(views):
    return [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef", PLATFORM / "lef/sg13g2_io.lef",
            PLATFORM / "lef/bondpad_70x70.lef"] \
        + [KIT / f"sg13g2_sram/lef/{sram}.lef" for sram in SRAMS] + [views / "afe/afe_line.lef"]


def write_wrapper(ports, path):
    """A top level that holds the chip as one cell, each port tied to a port of its own."""
    buses = {}
    for name, direction in ports.items():
        base, _, bit = name.partition("[")
        buses.setdefault(base, [direction, []])
        if bit:
            buses[base][1].append(int(bit[:-1]))
    lines = [f"module views_top ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines += [f"  {DESIGN} u_chip ({connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def model_constraints(path):
    """The lines of the functional constraints that name only ports and clocks."""
    # The model's arcs already hold the board driver of the constraints, so the
    # driving cells are left out, which would count the clock driver twice.
    keep = ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_load",
            "set_input_delay", "set_output_delay", "set_timing_derate")
    lines = [line for line in (ROOT / "constraints/func.sdc").read_text().splitlines()
             if line.startswith(keep) and not re.search(r"get_pins|get_cells|get_lib_cells|\$", line)]
    path.write_text("\n".join(lines) + "\n")
    return len(lines)


def worst_slack(slacks, check, among=None):
    values = [value for key, value in slacks.items()
              if key[2] == check and value is not None and (among is None or key in among)]
    return f"{min(values):.3f}" if values else "none"


def check_timing(views, work, ports):
    section("Liberty models timed in OpenSTA against the netlist")
    wrapper = work / "views_top.v"
    constraints = work / "model.sdc"
    count = model_constraints(constraints)
    print(f"   the model is timed in {wrapper.name} with the {count} lines of constraints/func.sdc"
          " that name only ports and clocks, driving cells left out", flush=True)
    for corner in CORNERS:
        model_lib = views / f"{DESIGN}_{corner}.lib"
        needed = [model_lib, views / f"{DESIGN}_power.v", views / f"spef/netlist/{corner}.spef",
                  views / f"{DESIGN}_func.sdc", views / f"afe/afe_line_{corner}.lib", views / "afe/afe_line.lef"]
        if not all(path.is_file() for path in needed):
            report(f"port timing at {corner}", False, "a view is missing")
            continue

        # The model in OpenSTA
        text = run_tool(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "tests/views/port_timing.tcl")],
                        {"LIBS": f"{PLATFORM}/lib/sg13g2_stdcell_{corner}.lib {model_lib}",
                         "NETLIST": str(wrapper), "TOP": "views_top", "SDC": str(constraints)},
                        work / f"model_{corner}.log")
        model = port_lines(text or "")
        report(f"OpenSTA reads {model_lib.name} and times the ports", bool(model))

        # The netlist with its parasitics in OpenROAD
        text = run_tool(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4",
                         str(ROOT / "tests/views/port_timing.tcl")],
                        {"LEFS": " ".join(map(str, cell_lefs(views))),
                         "LIBS": " ".join(map(str, corner_libraries(views, corner))),
                         "NETLIST": str(views / f"{DESIGN}_power.v"), "TOP": DESIGN,
                         "SPEF": str(views / f"spef/netlist/{corner}.spef"), "SDC": str(views / f"{DESIGN}_func.sdc")},
                        work / f"netlist_{corner}.log")
        netlist = port_lines(text or "")
        unannotated = re.search(r"Found (\d+) unannotated drivers", text or "")
        listed = re.search(r"Found \d+ unannotated drivers\.\n(.*?)Found (\d+) partially", text or "", re.S)
        odd = []
        if listed:
            for name in listed.group(1).split():
                if not (name in ports or name.startswith(("u_pad_", "clkload")) or ".u_macro/" in name):
                    odd.append(name)
        report(f"netlist parasitics at {corner} cover every routed driver", bool(listed) and not odd
               and listed.group(2) == "0",
               (f"{unannotated.group(1)} drivers without parasitics, all ports, pad pins, macro outputs or tree loads"
                if unannotated and not odd else f"also {short(odd, 4)}"))
        if not model or not netlist:
            continue

        # Ports the model times, against the netlist
        # The reset bound ignores clock latency, which the model's check holds,
        # so rst_n is timed in the model but not compared.
        timed = {key: value for key, value in model.items() if value is not None}
        negative = [f"{key[0]} {key[2]} {value:.3f}" for key, value in timed.items() if value < 0]
        report(f"model at {corner}: every timed port meets setup and hold", not negative and bool(timed),
               f"{len(timed)} port checks" + (f", failing {short(negative, 3)}" if negative else ""))
        netlist_negative = [f"{key[0]} {key[2]} {value:.3f}" for key, value in netlist.items()
                            if value is not None and value < 0]
        report(f"netlist at {corner}: every timed port meets setup and hold", not netlist_negative,
               short(netlist_negative, 3))
        compared = {key: value for key, value in timed.items() if key[0].startswith(("host_", "irq"))}
        missing = [f"{key[0]} {key[2]}" for key in compared if netlist.get(key) is None]
        differences = {key: value - netlist[key] for key, value in compared.items() if netlist.get(key) is not None}
        worst = max(differences.items(), key=lambda item: abs(item[1]), default=(None, 0.0))
        detail = ", ".join(
            f"{check} {worst_slack(compared, check)} model, {worst_slack(netlist, check, compared)} netlist"
            for check in ("setup", "hold"))
        report(f"model at {corner} within {MODEL_TOLERANCE} ns of the netlist at the host ports",
               not missing and abs(worst[1]) <= MODEL_TOLERANCE and len(compared) > 0,
               f"worst slack {detail}; largest difference {worst[1]:+.3f} ns"
               + (f" at {worst[0][0]} {worst[0][2]}" if worst[0] else "")
               + (f"; no netlist path for {short(missing, 3)}" if missing else ""))


def sdc_commands(path):
    """The commands of a written SDC file, continuation lines joined, comments dropped."""
    text = path.read_text().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.splitlines()
            if line.strip() and not line.startswith("#")]


def check_sdc(views, work):
    section("constraints against those of the sign-off")
    libraries = " ".join(map(str, corner_libraries(views, "slow_1p08V_125C")))
    for mode in MODES:
        view = views / f"{DESIGN}_{mode}.sdc"
        source = ROOT / f"constraints/{mode}.sdc"
        if not view.is_file() or not (views / f"{DESIGN}.v").is_file():
            report(f"{mode} constraints", False, "a view is missing")
            continue
        written = {}
        for name, sdc in (("signoff", source), ("view", view)):
            out = work / f"{mode}_{name}.sdc"
            text = run_tool(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "tests/views/sdc_roundtrip.tcl")],
                            {"LIBS": libraries, "NETLIST": str(views / f"{DESIGN}.v"), "TOP": DESIGN,
                             "SDC": str(sdc), "OUT": str(out)},
                            work / f"sdc_{mode}_{name}.log")
            written[name] = sdc_commands(out) if text is not None and out.is_file() else None
        if not report(f"OpenSTA reads constraints/{mode}.sdc and {view.name} against the netlist",
                      written["signoff"] is not None and written["view"] is not None):
            continue
        signoff = written["signoff"]
        view_commands = [line for line in written["view"] if not line.startswith("set_propagated_clock")]
        propagated = [line for line in written["view"] if line.startswith("set_propagated_clock")]

        # Clocks, port delays and the rest
        def pick(commands, prefix):
            return sorted(line for line in commands if line.startswith(prefix))

        clocks = pick(view_commands, "create_clock")
        summary = "; ".join(re.sub(r"create_clock -name (\S+) -period (\S+).*", r"\1 \2 ns", line) for line in clocks)
        report(f"{mode}: same clocks and periods", pick(signoff, "create_clock") == clocks and bool(clocks), summary)
        for prefix, label in (("set_input_delay", "input delays"), ("set_output_delay", "output delays"),
                              ("set_case_analysis", "case settings"), ("set_clock_uncertainty", "uncertainties")):
            ours, theirs = pick(view_commands, prefix), pick(signoff, prefix)
            report(f"{mode}: same {label}", ours == theirs, f"{len(ours)} in the view, {len(theirs)} in the sign-off's")
        only_view = len([line for line in view_commands if line not in set(signoff)])
        only_signoff = len([line for line in signoff if line not in set(view_commands)])
        report(f"{mode}: every command the same", only_view == 0 and only_signoff == 0,
               f"{len(signoff)} commands; {only_view} only in the view, {only_signoff} only in the sign-off's")
        report(f"{mode}: the view propagates every clock, as the sign-off timing does",
               len(propagated) == len(clocks) and bool(clocks), f"{len(propagated)} set_propagated_clock")


def check_link(views, work, ports):
    section("LEF views and netlists linked in OpenROAD")
    lefs = " ".join(map(str, cell_lefs(views)))
    wrapper = work / "views_top.v"
    sessions = {
        "netlist": {"LEFS": lefs, "NETLIST": str(views / f"{DESIGN}.v"), "TOP": DESIGN},
        "netlist with supplies": {"LEFS": lefs, "NETLIST": str(views / f"{DESIGN}_power.v"), "TOP": DESIGN},
        "abstract": {"LEFS": f"{PLATFORM}/lef/sg13g2_tech.lef {views / f'{DESIGN}.lef'}",
                     "NETLIST": str(wrapper), "TOP": "views_top"},
    }
    for name, env in sessions.items():
        if not all(pathlib.Path(item).is_file() for item in env["LEFS"].split() + [env["NETLIST"]]):
            report(f"OpenROAD links the {name}", False, "a view is missing")
            continue
        text = run_tool(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4",
                         str(ROOT / "tests/views/link_views.tcl")], env, work / f"link_{name.replace(' ', '_')}.log")
        link = re.search(r"^LINK (\S+) instances (\d+)", text or "", re.M)
        if not report(f"OpenROAD links the {name}", link is not None,
                      f"top {link.group(1)}, {link.group(2)} instances" if link else ""):
            continue
        masters = {}
        pins = {}
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["MASTER"]:
                masters[words[1]] = (words[2], float(words[3]), float(words[4]), int(words[5]))
            elif words[:1] == ["PIN"]:
                pins.setdefault(words[1], {})[words[2]] = (words[3], words[4])
        supplies = {words[1]: (int(words[3]), int(words[5])) for words in map(str.split, text.splitlines())
                    if words[:1] == ["SUPPLY"]}
        top_ports = {line.split()[1] for line in text.splitlines() if line.startswith("PORT ")}
        if name == "abstract":
            chip = masters.get(DESIGN)
            width, height = die_size()
            report(f"abstract: {DESIGN} is a {width:g} x {height:g} um block",
                   chip is not None and chip[:3] == ("BLOCK", width, height),
                   f"{chip[0]} {chip[1]:g} x {chip[2]:g} um" if chip else "not found")
            chip_pins = pins.get(DESIGN, {})
            report("abstract: every port of the netlist meets a pin of the block", set(chip_pins) == set(ports),
                   short(set(chip_pins) ^ set(ports)))
            wrong = [pin for pin, use in SUPPLIES.items() if chip_pins.get(pin, ("", ""))[1] != use]
            report("abstract: supply pins keep their use", not wrong, short(wrong))
            continue
        blocks = {master: value for master, value in masters.items() if value[0] == "BLOCK"}
        report(f"{name}: SRAM and AFE blocks in place",
               sorted(blocks) == sorted(SRAMS + ["afe_line"]),
               ", ".join(f"{master} x{value[3]}" for master, value in sorted(blocks.items())))
        expected_ports = {port for port in ports if port not in SUPPLIES or name != "netlist"}
        report(f"{name}: top ports", top_ports == expected_ports, f"{len(top_ports)} ports")
        if name == "netlist with supplies":
            open_pins = [line.split(maxsplit=1)[1] for line in text.splitlines() if line.startswith("OPEN ")]
            summary = ", ".join(f"{kind} {connected}/{total}" for kind, (total, connected) in sorted(supplies.items()))
            pads_and_blocks = [kind for kind in supplies if kind.startswith("PAD") or kind == "BLOCK"]
            complete = all(total == connected for total, connected in supplies.values())
            report("netlist with supplies: every supply pin of the pads and macros is connected",
                   not open_pins and len(pads_and_blocks) >= 4 and complete,
                   summary + (f"; open {short(open_pins, 3)}" if open_pins else ""))


def check_gds(views, ports, macro):
    section("GDS")
    path = views / f"{DESIGN}.gds"
    if not path.is_file():
        report("GDS readable", False, "missing")
        return
    try:
        import klayout.db as kdb
    except ImportError as error:
        report("KLayout Python module", False, str(error))
        return
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    report("one top cell, named as the netlist's top module", tops == [DESIGN], ", ".join(tops))
    if len(tops) != 1:
        return
    top = layout.top_cell()
    box = top.dbbox()
    width, height = die_size()
    report(f"top cell spans the die, {width:g} x {height:g} um",
           (box.left, box.bottom, box.right, box.top) == (0, 0, width, height), str(box))

    # Labels against the ports and the LEF pins
    names = label_layers()
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.append((shape.text_string, names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"),
                               shape.dtext.x, shape.dtext.y))
    texts = {label[0] for label in labels}
    report("top cell labels are the netlist's ports", texts == set(ports),
           f"{len(labels)} labels, {len(texts)} names" + (f"; differ {short(texts ^ set(ports))}" if texts ^ set(ports) else ""))
    if macro is None:
        report("labels lie on their LEF pins", False, "no LEF")
        return
    astray = []
    for text, layer, x, y in labels:
        shapes = macro["pins"].get(text, {}).get("shapes", {}).get(layer, [])
        if not any(left <= x <= right and bottom <= y <= top_edge for left, bottom, right, top_edge in shapes):
            astray.append(f"{text} on {layer} at ({x:.2f}, {y:.2f})")
    by_layer = {}
    for _, layer, _, _ in labels:
        by_layer[layer] = by_layer.get(layer, 0) + 1
    report("every label lies on a LEF pin shape of its port, same layer", not astray,
           ", ".join(f"{count} on {layer}" for layer, count in sorted(by_layer.items()))
           + (f"; astray {short(astray, 3)}" if astray else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--work", type=pathlib.Path, help="folder for tool logs (default: next to the views)")
    options = parser.parse_args()
    views = options.views.resolve()
    work = (options.work or views.parent / f"{views.name}_check").resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"Checking {views}, logs in {work}", flush=True)

    expected = ["MANIFEST.tsv", f"{DESIGN}.gds", f"{DESIGN}.v", f"{DESIGN}_power.v", f"{DESIGN}.lef"]
    expected += [f"{DESIGN}_{corner}.lib" for corner in CORNERS]
    expected += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    expected += [f"spef/{corner}.spef" for corner in CORNERS] + [f"spef/netlist/{corner}.spef" for corner in CORNERS]
    expected += list(AFE_SOURCES) + [f"afe/afe_pins_{corner}.rpt" for corner in CORNERS]

    present = check_files(views, expected)
    guarded("manifest", check_manifest, views, expected)
    guarded("AFE views", check_afe_views, views)
    guarded("AFE pin reports", check_afe_reports, views)
    found = guarded("ports", check_ports, views, present)
    guarded("Liberty models", check_liberty_corners, views)
    guarded("parasitics", check_spef, views)
    if found is None:
        report("tool sessions", False, "no port list to check against")
    else:
        ports, macro = found
        write_wrapper(ports, work / "views_top.v")
        guarded("port timing", check_timing, views, work, ports)
        guarded("constraints", check_sdc, views, work)
        guarded("LEF and netlists", check_link, views, work, ports)
        guarded("GDS", check_gds, views, ports, macro)

    print(f"-- {checks} checks, {len(failures)} failed, {time.time() - start:.0f} s", flush=True)
    for name in failures:
        print(f"   failed: {name}")
    print("VIEWS: FAIL" if failures else "VIEWS: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
