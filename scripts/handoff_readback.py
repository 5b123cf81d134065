#!/usr/bin/env python3
"""Read the Brno-IST hand-off views back against the pin order and the flat timing."""

import argparse
import csv
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift")
# Ports whose model arcs are listed one by one
DETAIL_PORTS = {
    "func": ("chain_so[0]", "chain_si[0]", "s_axi_wdata[0]", "s_axi_rdata[0]", "capture_ack"),
    "shift": ("dft_scan_in[0]", "dft_scan_out[0]", "chain_so[0]"),
}
EXCEPTION_COMMANDS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")


class Report:
    def __init__(self, path):
        self.stream = open(path, "w")
        self.misses = []

    def line(self, text=""):
        print(text, flush=True)
        self.stream.write(text + "\n")

    def say(self, text):
        self.line(f"handoff_readback: {text}")

    def miss(self, text):
        self.misses.append(text)
        self.say(f"FAIL {text}")


def bit_range(name, high, low):
    step = -1 if int(high) > int(low) else 1
    return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]


def read_pin_order(path):
    edges = {}
    edge = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"edge (\w+)", line)
        if match:
            edge = match.group(1)
            edges[edge] = []
        elif edge is None:
            raise SystemExit(f"handoff_readback: FAILED: {path}: pin {line} stands before any edge")
        else:
            edges[edge].append(line)
    return edges


def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"handoff_readback: FAILED: {path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", text, re.M | re.S):
        name, body, end = match.groups()
        if end != name:
            raise SystemExit(f"handoff_readback: FAILED: {path}: PIN {name} ends as {end}")
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "",
                      "shapes": shapes}
    return float(size.group(1)), float(size.group(2)), pins


def read_netlist_ports(path):
    text = path.read_text()
    header = text[:text.find("endmodule")]
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", header, re.M):
        bits = bit_range(name, high, low) if high else [name]
        for bit in bits:
            ports[bit] = direction
    return ports


def read_liberty_pins(text):
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', text, re.M))


def supply_pins(lef_path):
    _, _, pins = read_lef(lef_path)
    return {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}


def liberty_block(text, start):
    # Return the text of the brace group that opens at or after start
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def liberty_arcs(text, pin):
    match = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)', text, re.M)
    if not match:
        return None
    body = liberty_block(text, match.end())
    arcs = []
    for timing in re.finditer(r"timing\s*\(\s*\)", body):
        block = liberty_block(body, timing.end())
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', block)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", block)
        tables = re.findall(r"(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^}]*"
                            r"values\s*\(([^)]*)\)", block)
        values = [float(value) for value in re.findall(r"-?\d+\.\d+(?:e-?\d+)?", " ".join(tables))]
        arcs.append((related.group(1) if related else "", kind.group(1) if kind else "combinational",
                     min(values) if values else None, max(values) if values else None))
    return arcs


def exception_ports(sdc_path):
    text = sdc_path.read_text().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if line.strip().startswith(EXCEPTION_COMMANDS):
            for group in re.findall(r"get_ports\s+\{([^}]*)\}", line):
                ports.update(group.split())
    return ports


def read_slacks(path):
    with open(path) as stream:
        return {(row["port"], row["check"]): row for row in csv.DictReader(stream, delimiter="\t")}


def check_lef(report, lef_path, order):
    width, height, pins = read_lef(lef_path)
    report.say(f"LEF {lef_path.name}: {width} x {height} um, {len(pins)} pins")
    edge_snap = 0.01
    placed = {edge: [] for edge in ("east", "west", "north", "south")}
    layers = {edge: set() for edge in placed}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            report.miss(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        if x2 >= width - edge_snap:
            edge, along = "east", (y1 + y2) / 2
        elif x1 <= edge_snap:
            edge, along = "west", (y1 + y2) / 2
        elif y2 >= height - edge_snap:
            edge, along = "north", (x1 + x2) / 2
        elif y1 <= edge_snap:
            edge, along = "south", (x1 + x2) / 2
        else:
            report.miss(f"pin {name} at ({x1}, {y1}) touches no edge")
            continue
        placed[edge].append((along, name))
        layers[edge].add(layer)

    # Compare each edge with the pin order, south to north and west to east
    for edge, expected in order.items():
        found = [name for _, name in sorted(placed.get(edge, []))]
        if found == expected:
            report.say(f"{edge} edge: {len(found)} pins in the order of the pin-order file, on {', '.join(sorted(layers[edge]))}")
            continue
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        if missing or extra:
            report.miss(f"{edge} edge: {len(found)} pins against {len(expected)} in the pin-order file, "
                        f"{len(missing)} missing, {len(extra)} not in its order")
        else:
            report.miss(f"{edge} edge: {len(found)} pins, not in the order of the pin-order file")
        for name in missing[:5]:
            report.say(f"  missing on the {edge} edge: {name}")
        for name in extra[:5]:
            report.say(f"  not in the {edge} edge's order: {name}")
        common = [name for name in found if name in expected]
        reference = [name for name in expected if name in found]
        shown = 0
        for position, (got, wanted) in enumerate(zip(common, reference)):
            if got != wanted and shown < 5:
                report.say(f"  position {position}: {got} where the order has {wanted}")
                shown += 1

    # Check the supply pins on the top straps
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if not pin or pin["use"] != use:
            report.miss(f"no {use} pin {net}")
            continue
        pin_layers = sorted({shape[0] for shape in pin["shapes"]})
        if pin_layers != ["TopMetal1"]:
            report.miss(f"{net} pins on {', '.join(pin_layers)}, not on TopMetal1 alone")
        report.say(f"{net}: {len(pin['shapes'])} straps on {', '.join(pin_layers)}")
    return {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def check_gds(report, gds_path, width, height):
    try:
        import klayout.db as kdb
    except ImportError:
        report.miss("the klayout module is missing, so the GDS can't be read")
        return
    layout = kdb.Layout()
    layout.read(str(gds_path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["brno_ist"]:
        report.miss(f"GDS top cells {tops}, not brno_ist alone")
        return
    top = layout.top_cell()
    box = top.dbbox()
    if (abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001
            or abs(box.top - height) > 0.001):
        report.miss(f"GDS extent {box} differs from the abstract's {width} x {height} um")
    called = {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}
    for macro in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"):
        if macro not in called or called[macro].bbox().empty():
            report.miss(f"GDS has no layout of {macro}")
    report.say(f"GDS {gds_path.name}: top cell brno_ist, {box.width()} x {box.height()} um, "
               f"{len(called)} cells below it")


def time_netlist(mode, views, work, libs):
    # Time the delivered netlist with the mode's delivered constraints
    log = work / f"netlist_{mode}.log"
    environment = dict(os.environ, HANDOFF_LIBS=libs, HANDOFF_NETLIST=str(views / "brno_ist.v"),
                       HANDOFF_SPEF=str(views / f"brno_ist_{CORNERS[0]}.spef"),
                       HANDOFF_SDC=str(views / f"brno_ist_{mode}.sdc"))
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(SCRIPTS / "handoff_netlist.tcl")],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    unmatched = [line for line in text.splitlines() if "not found" in line]
    figures = dict(re.findall(r"^handoff_netlist: (setup|hold|setup total) (-?[\d.]+) ns", text, re.M))
    if result.returncode != 0 or "Error" in text or unmatched or len(figures) != 3:
        detail = unmatched[0] if unmatched else "see the log"
        return f"the netlist could not be timed with brno_ist_{mode}.sdc ({detail}), see {log}", None
    return None, figures


def write_wrapper(path, netlist):
    text = netlist.read_text()
    header = text[:text.find("endmodule")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M)
    names = [name for _, _, name in declarations]
    lines = [f"module brno_ist_view ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  brno_ist block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def time_model(mode, corner, views, work):
    # Time the model under its wrapper with the view constraints
    name = f"brno_ist_{mode}_{corner}"
    slacks = work / f"model_{mode}_{corner}.tsv"
    nominal = work / f"model_nominal_{mode}_{corner}.tsv"
    log = work / f"readback_{mode}_{corner}.log"
    environment = dict(os.environ, HANDOFF_MODEL=str(views / f"{name}.lib"),
                       HANDOFF_WRAPPER=str(work / "wrapper.v"),
                       HANDOFF_VIEW_SDC=str(work / f"view_{mode}.sdc"), HANDOFF_SLACKS=str(slacks),
                       HANDOFF_SLACKS_NOMINAL=str(nominal))
    for path in (slacks, nominal):
        if path.exists():
            path.unlink()
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(SCRIPTS / "handoff_wrapper.tcl")],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "Error" in text or not slacks.exists() or not nominal.exists():
        return f"the model {name} could not be timed, see {log}"
    return None


def pair_slacks(report, mode, corner, flat_path, model_path):
    # Pair the flat and model slack of every port and check
    flat = read_slacks(flat_path)
    model = read_slacks(model_path)
    pairs = {}
    for key in sorted(set(flat) | set(model)):
        port, check = key
        if key not in flat or key not in model:
            report.miss(f"{mode} {corner}: {port} {check} is timed in only one of flat and model")
            continue
        flat_slack, model_slack = flat[key]["slack"], model[key]["slack"]
        if flat_slack == "none" and model_slack == "none":
            continue
        if (flat_slack == "none") != (model_slack == "none"):
            report.miss(f"{mode} {corner}: {port} {check} has slack {flat_slack} flat and {model_slack} in the model")
            continue
        pairs[key] = (float(flat_slack), float(model_slack))
    return pairs


def compare(report, mode, corner, work, exceptions, tolerance):
    derated = pair_slacks(report, mode, corner, work / f"flat_{mode}_{corner}.tsv",
                          work / f"model_{mode}_{corner}.tsv")
    nominal = pair_slacks(report, mode, corner, work / f"flat_nominal_{mode}_{corner}.tsv",
                          work / f"model_nominal_{mode}_{corner}.tsv")
    groups = {}
    for key, (flat_slack, model_slack) in derated.items():
        port, check = key
        bus = re.sub(r"\[\d+\]$", "", port)
        kind = "exception" if port in exceptions else check
        group = groups.setdefault((bus, kind), {"count": 0, "flat": [], "model": [], "derated": [], "nominal": []})
        group["count"] += 1
        group["flat"].append(flat_slack)
        group["model"].append(model_slack)
        group["derated"].append(model_slack - flat_slack)
        if key in nominal:
            flat_nominal, model_nominal = nominal[key]
            difference = model_nominal - flat_nominal
            group["nominal"].append(difference)
            if port not in exceptions and abs(difference) > tolerance:
                report.miss(f"{mode} {corner}: {port} {check} nominal slack {model_nominal:.3f} in the model, "
                            f"{flat_nominal:.3f} flat, {difference:+.3f} ns apart")
    report.line(f"{'ports':<16} {'check':<9} {'count':>5} {'flat':>8} {'model':>8} "
                f"{'model - flat, derated':>21} {'model - flat, nominal':>21}")
    for (bus, kind), group in sorted(groups.items()):
        nominal_text = (f"{min(group['nominal']):>+10.3f} {max(group['nominal']):>+10.3f}"
                        if group["nominal"] else f"{'-':>21}")
        report.line(f"{bus:<16} {kind:<9} {group['count']:>5} {min(group['flat']):>8.3f} {min(group['model']):>8.3f} "
                    f"{min(group['derated']):>+10.3f} {max(group['derated']):>+10.3f} {nominal_text}")
    judged = [abs(model - flat) for key, (flat, model) in nominal.items() if key[0] not in exceptions]
    derate_gap = [model - flat for key, (flat, model) in derated.items() if key[0] not in exceptions]
    return max(judged, default=0.0), max(derate_gap, default=0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="the revision's hand-off folder")
    parser.add_argument("--pin-order", type=Path, required=True)
    parser.add_argument("--lef", type=Path, help="the abstract to check, by default the folder's own")
    parser.add_argument("--tolerance", type=float, default=0.1,
                        help="largest difference of nominal slack between model and flat, in ns")
    parser.add_argument("--libs-slow", required=True, help="Liberty of the slow corner, for the netlist")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    views = args.views
    work = views / "work"
    report = Report(work / (f"readback_{args.lef.stem}.txt" if args.lef else "readback.txt"))
    start = time.time()

    # Check the abstract's pins
    lef = args.lef or views / "brno_ist.lef"
    order = read_pin_order(args.pin_order)
    lef_ports = check_lef(report, lef, order)

    # Check the layout against the abstract
    width, height, _ = read_lef(lef)
    check_gds(report, views / "brno_ist.gds", width, height)

    # Check that every view has the same ports
    netlist_ports = read_netlist_ports(views / "brno_ist.v")
    order_ports = {name for names in order.values() for name in names}
    report.say(f"netlist: {len(netlist_ports)} ports")
    for label, ports in (("LEF", lef_ports), ("pin-order file", order_ports)):
        if ports != set(netlist_ports):
            report.miss(f"the {label} and the netlist differ in {len(ports ^ set(netlist_ports))} ports, "
                        f"for example {sorted(ports ^ set(netlist_ports))[:3]}")
    supplies = supply_pins(lef)
    models = {}
    mismatched = 0
    for mode in MODES:
        for corner in CORNERS:
            path = views / f"brno_ist_{mode}_{corner}.lib"
            if not path.is_file():
                report.miss(f"model {path.name} is missing")
                continue
            models[(mode, corner)] = path.read_text()
            pins = read_liberty_pins(models[(mode, corner)])
            # The models list the supplies as plain inputs, which carry no arc.
            for supply in sorted(pins & supplies):
                if liberty_arcs(models[(mode, corner)], supply):
                    report.miss(f"model {path.name} gives the supply {supply} a timing arc")
            if pins - supplies != set(netlist_ports):
                report.miss(f"model {path.name} and the netlist differ in "
                            f"{len((pins - supplies) ^ set(netlist_ports))} ports")
                mismatched += 1
    if models and not mismatched:
        report.say(f"{len(models)} models with the netlist's {len(netlist_ports)} ports, "
                   f"and {', '.join(sorted(supplies))} as inputs without arcs")

    # Time the netlist with the delivered constraints, and every model under a
    # wrapper, to compare it with the flat design
    write_wrapper(work / "wrapper.v", views / "brno_ist.v")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        netlist_runs = list(pool.map(lambda mode: time_netlist(mode, views, work, args.libs_slow), MODES))
        problems = list(pool.map(lambda key: time_model(*key, views, work), list(models)))
    for mode, (problem, figures) in zip(MODES, netlist_runs):
        if problem:
            report.miss(problem)
        else:
            report.say(f"netlist, parasitics and brno_ist_{mode}.sdc at {CORNERS[0]}: worst setup slack "
                       f"{figures['setup']} ns ({figures['setup total']} ns in all), worst hold slack "
                       f"{figures['hold']} ns")
    for problem in problems:
        if problem:
            report.miss(problem)
    summary = []
    for mode, corner in models:
        tables = [work / f"{side}_{mode}_{corner}.tsv" for side in ("flat", "model", "flat_nominal", "model_nominal")]
        if not all(path.exists() for path in tables):
            report.miss(f"{mode} {corner}: no slack table to compare")
            continue
        exceptions = exception_ports(work / f"view_{mode}.sdc")
        report.line()
        report.say(f"{mode} mode, {corner}: worst slack by port group, in ns, with the view constraints")
        summary.append((mode, corner, *compare(report, mode, corner, work, exceptions, args.tolerance)))

    # Sum up the model's fidelity and the derates that it leaves out
    report.line()
    report.say("largest slack difference outside the exceptions, in ns")
    report.line(f"{'mode':<6} {'corner':<16} {'|model - flat|, nominal':>24} {'model - flat, derated':>22}")
    for mode, corner, judged, gap in summary:
        report.line(f"{mode:<6} {corner:<16} {judged:>24.3f} {gap:>+22.3f}")

    # List a few ports' arcs as the model gives them
    report.line()
    report.say("model arcs of a few ports, in ns (smallest and largest of rise and fall, over the load axis)")
    report.line(f"{'mode':<6} {'corner':<16} {'port':<16} {'clock':<8} {'arc':<14} {'min':>8} {'max':>8}")
    for (mode, corner), text in models.items():
        for port in DETAIL_PORTS[mode]:
            arcs = liberty_arcs(text, port)
            if not arcs:
                report.miss(f"{mode} {corner}: {port} has no arc in the model")
                continue
            for related, kind, low, high in arcs:
                report.line(f"{mode:<6} {corner:<16} {port:<16} {related:<8} {kind:<14} {low:>8.3f} {high:>8.3f}")

    report.line()
    if report.misses:
        report.say(f"FAILED with {len(report.misses)} misses after {time.time() - start:.0f} s")
        sys.exit(1)
    report.say(f"passed after {time.time() - start:.0f} s, tolerance {args.tolerance} ns")


if __name__ == "__main__":
    main()
