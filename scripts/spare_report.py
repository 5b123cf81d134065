"""Brno-IST spare cells."""

import argparse
import os
import sys
from collections import Counter, defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from heatmap_png import write_png  # noqa: E402

SPARE_PREFIX = "spare_"
TIE_LEVELS = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
HIGH_PINS = {"RESET_B"}
TIE_FANOUT = 8
TIE_SPAN_UM = 40.0
FIXED = ("FIRM", "LOCKED")
REGIONS = 4


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"spare_report: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed += 1

    def section(self, name, check, *args):
        # Fail a section that can't be read, and go on with the next
        try:
            return check(self, *args)
        except Exception as error:
            self.item(name, False, f"could not be read ({type(error).__name__}: {error})")
            return None


def listing(problems):
    return "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")


def group_of(name):
    return "_".join(name.split("_")[:3])


def in_use(inst):
    # A spare is in use once a signal pin is on a net that no tie drives
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getSigType() in ("POWER", "GROUND") or net is None:
            continue
        driver = net.getFirstOutput()
        if iterm.getIoType() == "OUTPUT" or driver is None \
                or driver.getInst().getMaster().getName() not in TIE_LEVELS:
            return True
    return False


def find_spares(block):
    spares = []
    ties = []
    for inst in block.getInsts():
        if not inst.getName().startswith(SPARE_PREFIX):
            continue
        (ties if inst.getMaster().getName() in TIE_LEVELS else spares).append(inst)
    spares.sort(key=lambda inst: inst.getName())
    ties.sort(key=lambda inst: inst.getName())
    used = [inst for inst in spares if in_use(inst)]
    return spares, ties, used


def report_kinds(report, spares, ties, used, dbu):
    # Count the spares by master and check that every group holds the same mix
    kinds = Counter(inst.getMaster().getName() for inst in spares)
    groups = defaultdict(Counter)
    for inst in spares:
        groups[group_of(inst.getName())][inst.getMaster().getName()] += 1
    print(f"spare_report: {'master':18s} {'cells':>6s} {'area_um2':>9s}", flush=True)
    for master, count in sorted(kinds.items()):
        cell = next(inst.getMaster() for inst in spares if inst.getMaster().getName() == master)
        area = count * cell.getWidth() * cell.getHeight() / dbu / dbu
        print(f"spare_report: {master:18s} {count:6d} {area:9.1f}", flush=True)
    mixes = Counter(tuple(sorted(mix.items())) for mix in groups.values())
    common = mixes.most_common(1)[0][0] if mixes else ()
    odd = sorted(name for name, mix in groups.items() if tuple(sorted(mix.items())) != common)
    report.item("count", bool(spares) and not odd,
                f"{len(spares)} spare cells in {len(groups)} groups of {sum(count for _, count in common)}, "
                f"{len(ties)} tie cells, {len(used)} spares in use" + (f"; groups with another mix: {' '.join(odd[:8])}" if odd else ""))
    return groups


def report_regions(report, block, spares, dbu):
    # List each group's lower left corner
    corners = {}
    for inst in spares:
        box = inst.getBBox()
        low = corners.get(group_of(inst.getName()), (box.xMin(), box.yMin()))
        corners[group_of(inst.getName())] = (min(low[0], box.xMin()), min(low[1], box.yMin()))
    for name, (x, y) in sorted(corners.items()):
        print(f"spare_report: {name} at ({x / dbu:.2f}, {y / dbu:.2f}) um", flush=True)

    # Count the spares in each tile of the die, north at the top
    die = block.getDieArea()
    tiles = Counter()
    for inst in spares:
        box = inst.getBBox()
        column = min(REGIONS - 1, ((box.xMin() + box.xMax()) // 2 - die.xMin()) * REGIONS // die.dx())
        row = min(REGIONS - 1, ((box.yMin() + box.yMax()) // 2 - die.yMin()) * REGIONS // die.dy())
        tiles[(column, row)] += 1
    width = die.dx() / dbu / REGIONS
    height = die.dy() / dbu / REGIONS
    print(f"spare_report: spare cells in a {REGIONS} x {REGIONS} split of the die "
          f"({width:.0f} x {height:.0f} um tiles, west to east, north row first)", flush=True)
    for row in reversed(range(REGIONS)):
        cells = " ".join(f"{tiles[(column, row)]:5d}" for column in range(REGIONS))
        print(f"spare_report:   y {row * height:6.0f} to {(row + 1) * height:6.0f} um {cells}", flush=True)


def check_fixed(report, spares, ties):
    # Keep every spare and spare tie fixed and marked do-not-touch
    problems = []
    for inst in spares + ties:
        if inst.getPlacementStatus() not in FIXED:
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        if not inst.isDoNotTouch():
            problems.append(f"{inst.getName()} is not do-not-touch")
    report.item("fixed", not problems and bool(spares),
                listing(problems) or f"{len(spares) + len(ties)} cells {' or '.join(FIXED)} and do-not-touch")


def check_ties(report, spares, ties, dbu):
    # Tie every input to its own spare tie at its inactive level, and leave every output open
    problems = []
    for inst in spares:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            if iterm.getIoType() == "OUTPUT":
                if net is not None:
                    problems.append(f"{pin} drives {net.getName()}")
                continue
            driver = net.getFirstOutput() if net is not None else None
            tie = driver.getInst() if driver is not None else None
            if tie is None or not tie.getName().startswith(SPARE_PREFIX) \
                    or tie.getMaster().getName() not in TIE_LEVELS:
                problems.append(f"{pin} is not on a spare tie")
                continue
            want = 1 if iterm.getMTerm().getName() in HIGH_PINS else 0
            if TIE_LEVELS[tie.getMaster().getName()] != want:
                problems.append(f"{pin} is tied to {want ^ 1}")
    widest = 0.0
    for tie in ties:
        outputs = [iterm for iterm in tie.getITerms() if iterm.getIoType() == "OUTPUT"]
        net = outputs[0].getNet() if outputs else None
        if net is None:
            problems.append(f"{tie.getName()} drives no net")
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.getInst() != tie]
        if not net.isDoNotTouch():
            problems.append(f"{net.getName()} is not do-not-touch")
        if len(loads) > TIE_FANOUT or not loads:
            problems.append(f"{net.getName()} has {len(loads)} loads")
        strangers = [iterm.getInst().getName() for iterm in loads if not iterm.getInst().getName().startswith(SPARE_PREFIX)]
        if strangers or net.getBTerms():
            problems.append(f"{net.getName()} also reaches {' '.join(strangers[:3]) or 'a port'}")
        boxes = [iterm.getBBox() for iterm in net.getITerms()]
        span = max(max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes),
                   max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes)) / dbu
        widest = max(widest, span)
        if span > TIE_SPAN_UM:
            problems.append(f"{net.getName()} spans {span:.1f} um")
    report.item("ties", not problems and bool(ties),
                listing(problems) or f"every input on a spare tie net of at most {TIE_FANOUT} loads, "
                                     f"widest {widest:.1f} um; every output open")


def check_keepouts(report, block, spares, ties):
    # Keep the spares off macros, blockages and the channel fences
    boxes = [(inst.getName(), inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes += [(f"blockage at {blockage.getBBox().xMin()}", blockage.getBBox()) for blockage in block.getBlockages()]
    boxes += [(region.getName(), box) for region in block.getRegions() for box in region.getBoundaries()]
    problems = []
    for inst in spares + ties:
        cell = inst.getBBox()
        for name, box in boxes:
            if cell.xMin() < box.xMax() and box.xMin() < cell.xMax() and cell.yMin() < box.yMax() and box.yMin() < cell.yMax():
                problems.append(f"{inst.getName()} overlaps {name}")
        if inst.getGroup() is not None:
            problems.append(f"{inst.getName()} belongs to {inst.getGroup().getName()}")
    report.item("keep-outs", not problems and bool(spares),
                listing(problems) or f"none on {len(boxes)} macros, blockages and fences")


def draw(report, path, block, groups, spares, width):
    # Draw macros grey, fences blue and spare groups red on a white die
    die = block.getDieArea()
    height = round(width * die.dy() / die.dx())
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(box, colour, grow=0):
        low_x = max(0, (box.xMin() - die.xMin()) * width // die.dx() - grow)
        high_x = min(width - 1, (box.xMax() - die.xMin()) * width // die.dx() + grow)
        low_y = max(0, (box.yMin() - die.yMin()) * height // die.dy() - grow)
        high_y = min(height - 1, (box.yMax() - die.yMin()) * height // die.dy() + grow)
        for y in range(low_y, high_y + 1):
            row = pixels[height - 1 - y]
            for x in range(low_x, high_x + 1):
                row[x] = colour

    for region in block.getRegions():
        for box in region.getBoundaries():
            fill(box, (200, 220, 245))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), (170, 170, 170))
    for name in groups:
        members = [inst.getBBox() for inst in spares if group_of(inst.getName()) == name]
        box = odb.Rect(min(b.xMin() for b in members), min(b.yMin() for b in members),
                       max(b.xMax() for b in members), max(b.yMax() for b in members))
        fill(box, (217, 48, 37), grow=2)
    for x in range(width):
        pixels[0][x] = pixels[height - 1][x] = (0, 0, 0)
    for y in range(height):
        pixels[y][0] = pixels[y][width - 1] = (0, 0, 0)
    write_png(path, width, height, [[value for pixel in row for value in pixel] for row in pixels])
    print(f"spare_report: wrote {path} ({width} x {height} px)", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--png", help="file for the picture of the spare groups")
    parser.add_argument("--width", type=int, default=300)
    args = parser.parse_args()

    if not os.path.isfile(args.db):
        print(f"spare_report: FAIL inputs: {args.db} missing", flush=True)
        sys.exit(1)
    print(f"spare_report: reading {args.db}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"spare_report: FAIL inputs: {args.db} holds no block", flush=True)
        sys.exit(1)
    dbu = block.getDbUnitsPerMicron()

    report = Report()
    spares, ties, used = find_spares(block)
    for inst in used:
        print(f"spare_report: {inst.getName()} is in use and left out of the fixed and tie checks", flush=True)
    free = [inst for inst in spares if inst not in used]
    groups = report.section("count", report_kinds, spares, ties, used, dbu) or {}
    report.section("regions", report_regions, block, spares, dbu)
    report.section("fixed", check_fixed, free, ties)
    report.section("ties", check_ties, free, ties, dbu)
    report.section("keep-outs", check_keepouts, block, spares, ties)
    if args.png:
        report.section("picture", draw, args.png, block, groups, spares, args.width)

    print(f"spare_report: {report.failed} failed", flush=True)
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
