"""Brno-IST ECO revision check."""

import argparse
import os
import sys

import odb

# LEF classes of instances that count against the budget
COUNTED_CLASSES = {"CORE", "CORE_ANTENNACELL"}
BUDGET_PCT = 3.0
SPARE_PREFIX = "spare_"
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
FIXED = ("FIRM", "LOCKED")
KINDS = ("added", "removed", "resized", "moved", "connected", "rewired", "reconnected")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"check_eco: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed += 1

    def section(self, name, check, *args):
        # Fail a section that can't be read, and go on with the next
        try:
            return check(self, *args)
        except Exception as error:
            self.item(name, False, f"could not be read ({type(error).__name__}: {error})")
            return None


def read_block(path):
    print(f"check_eco: reading {path}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise RuntimeError(f"{path} holds no block")
    return db, block


def counted(master):
    return master.getType() in COUNTED_CLASSES


def placement_of(inst):
    return (*inst.getLocation(), inst.getOrient(), inst.getPlacementStatus())


def check_macros(report, base, revision):
    # Compare every block instance's master, place, orientation and status
    def macros(block):
        return {inst.getName(): (inst.getMaster().getName(), *placement_of(inst))
                for inst in block.getInsts() if inst.getMaster().isBlock()}

    before = macros(base)
    after = macros(revision)
    problems = [f"{name} missing" for name in sorted(set(before) - set(after))]
    problems += [f"{name} added" for name in sorted(set(after) - set(before))]
    for name in sorted(set(before) & set(after)):
        if before[name] != after[name]:
            problems.append(f"{name} was {before[name]}, now {after[name]}")
    report.item("macros", not problems and len(before) > 0,
                "; ".join(problems[:10]) or f"{len(before)} macros in their base place and orientation")


def grid_shapes(block):
    shapes = {}
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    kind = f"via {via.getName()}"
                else:
                    kind = box.getTechLayer().getName()
                boxes.append((kind, box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType()))
        shapes[net.getName()] = sorted(boxes)
    return shapes


def check_grid(report, base, revision):
    # Compare the special wires of each supply net shape by shape
    before = grid_shapes(base)
    after = grid_shapes(revision)
    problems = []
    if set(before) != set(after):
        problems.append(f"supply nets {sorted(before)} became {sorted(after)}")
    for name in sorted(set(before) & set(after)):
        if before[name] != after[name]:
            lost = len(set(before[name]) - set(after[name]))
            new = len(set(after[name]) - set(before[name]))
            problems.append(f"{name}: {lost} shapes removed or changed, {new} added "
                            f"({len(before[name])} before, {len(after[name])} after)")
    total = sum(len(boxes) for boxes in before.values())
    report.item("power grid", not problems and total > 0,
                "; ".join(problems) or f"{total} special wire shapes on {len(before)} supply nets unchanged")


def count_touched(base, revision):
    before = {inst.getName(): inst for inst in base.getInsts() if counted(inst.getMaster())}
    after = {inst.getName(): inst for inst in revision.getInsts() if counted(inst.getMaster())}
    touched = []
    shifted = []
    for name in sorted(set(after) - set(before)):
        touched.append(("added", name, "-", after[name].getMaster().getName()))
    for name in sorted(set(before) - set(after)):
        touched.append(("removed", name, before[name].getMaster().getName(), "-"))
    for name in sorted(set(before) & set(after)):
        was = before[name]
        now = after[name]
        old_master = was.getMaster().getName()
        new_master = now.getMaster().getName()
        # Count a resized cell once, whether it moved or not
        # Sign-off's frozen check counts a resized cell that legalization
        # shifted under cells_moved as well, so those are listed apart.
        if old_master != new_master:
            touched.append(("resized", name, old_master, new_master))
            if placement_of(was)[:3] != placement_of(now)[:3]:
                shifted.append(name)
        elif placement_of(was)[:3] != placement_of(now)[:3]:
            touched.append(("moved", name, old_master, new_master))
        elif is_spare(was) and connected(now):
            touched.append(("connected", name, old_master, new_master))
        elif swapped_pins(was, now):
            touched.append(("rewired", name, old_master, new_master))
        elif input_nets(was) != input_nets(now):
            touched.append(("reconnected", name, old_master, new_master))
    return len(before), touched, shifted


def is_spare(inst):
    return inst.getName().startswith(SPARE_PREFIX) and inst.getMaster().getName() not in TIE_MASTERS


def tie_of(net):
    # Give the master of the tie cell that drives a net, or None
    driver = net.getFirstOutput() if net is not None else None
    master = driver.getInst().getMaster().getName() if driver is not None else None
    return master if master in TIE_MASTERS else None


def connected(inst):
    # A spare is connected once a signal pin is on a net that no tie drives
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getSigType() in ("POWER", "GROUND") or net is None:
            continue
        if iterm.getIoType() == "OUTPUT" or tie_of(net) is None:
            return True
    return False


def input_nets(inst):
    # Map each signal input pin to its net's name
    nets = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.isInputSignal() and not net.isSpecial():
            nets[iterm.getMTerm().getName()] = net.getName()
    return nets


def swapped_pins(was, now):
    # A pin swap keeps the cell's nets and exchanges them between its inputs
    before = input_nets(was)
    after = input_nets(now)
    return before != after and sorted(before.values()) == sorted(after.values())


def check_budget(report, base, revision, budget_pct, touched_path):
    base_count, touched, shifted = count_touched(base, revision)
    kinds = {kind: sum(1 for entry in touched if entry[0] == kind) for kind in KINDS}
    budget = int(base_count * budget_pct / 100.0)

    # Write the touched instances, one a line
    if touched_path:
        with open(touched_path, "w") as out:
            out.write("kind\tinstance\tbase_master\trevision_master\n")
            for entry in touched:
                out.write("\t".join(entry) + "\n")
        print(f"check_eco: touched instances written to {touched_path}", flush=True)

    detail = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
    report.item("instance budget", base_count > 0 and len(touched) <= budget,
                f"{len(touched)} of {base_count} base instances touched ({detail}), "
                f"budget {budget} ({budget_pct:g}%)")
    if shifted:
        print(f"check_eco: resized and also moved, counted once: {len(shifted)} ({' '.join(shifted[:10])})",
              flush=True)
    return {"base_instances": base_count, "budget": budget, "touched": len(touched), **kinds,
            "resized_moved": len(shifted)}


def check_spares(report, base, revision):
    # Hold every spare that no kind counts to its base master, place, status, ties and flag
    spares = sorted((inst for inst in base.getInsts() if is_spare(inst)), key=lambda inst: inst.getName())
    _, touched, _ = count_touched(base, revision)
    counted = {entry[1]: entry[0] for entry in touched}
    problems = []
    for was in spares:
        name = was.getName()
        if name in counted:
            continue
        now = revision.findInst(name)
        if now.getPlacementStatus() not in FIXED:
            problems.append(f"{name} is {now.getPlacementStatus()}, was {was.getPlacementStatus()}")
        if was.isDoNotTouch() and not now.isDoNotTouch():
            problems.append(f"{name} lost its do-not-touch flag")
        for iterm in now.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getIoType() != "INPUT":
                continue
            pin = iterm.getMTerm().getName()
            before = tie_of(was.findITerm(pin).getNet())
            after = tie_of(iterm.getNet())
            if after != before:
                problems.append(f"{name}/{pin} was on {before or 'no tie'}, now on {after or 'no tie'}")
    used = sorted(name for name in counted if name.startswith(SPARE_PREFIX))
    detail = listing(problems) if problems else (
        f"{len(spares)} spares in the base, {len(used)} counted as touched "
        f"({', '.join(f'{counted[name]} {name}' for name in used[:5])}{' and more' if len(used) > 5 else ''}), "
        f"the others unchanged, fixed and tied" if used else
        f"{len(spares)} spares in the base, none touched, all unchanged, fixed and tied")
    report.item("spares", bool(spares) and not problems,
                detail if spares else "the base holds no spare cell")


def listing(problems):
    return "; ".join(problems[:10]) + (f" and {len(problems) - 10} more" if len(problems) > 10 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the signed-off base database")
    parser.add_argument("--revision", required=True, help="the database after the last ECO round")
    parser.add_argument("--budget-pct", type=float, default=BUDGET_PCT)
    parser.add_argument("--touched", help="file for the list of touched instances")
    parser.add_argument("--summary", help="file for the figures, one key=value a line")
    args = parser.parse_args()

    # Refuse missing inputs before reading any
    missing = [path for path in (args.base, args.revision) if not os.path.isfile(path)]
    if missing:
        print(f"check_eco: FAIL inputs: {', '.join(missing)} missing", flush=True)
        sys.exit(1)

    report = Report()
    blocks = report.section("inputs", lambda report: (read_block(args.base), read_block(args.revision)))
    if blocks is None:
        sys.exit(1)
    (_, base), (_, revision) = blocks

    report.section("macros", check_macros, base, revision)
    report.section("power grid", check_grid, base, revision)
    figures = report.section("instance budget", check_budget, base, revision, args.budget_pct, args.touched)
    report.section("spares", check_spares, base, revision)

    # Write the figures for the round table
    if args.summary:
        with open(args.summary, "w") as out:
            for key, value in (figures or {}).items():
                out.write(f"{key}={value}\n")
            out.write(f"failed={report.failed}\n")

    print(f"check_eco: {report.failed} failed", flush=True)
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
