#!/usr/bin/env python3
"""Scan shift simulation of the layout netlist."""

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
BENCH = ROOT / "tb" / "scan_shift_tb.sv"
KIT_CELLS = ROOT / "tb" / "kit_cells.sv"
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
SPARE_PREFIX = "spare_"
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
TIMEOUTS = {"openroad": 300, "yosys": 120, "iverilog": 600, "vvp": 900}

# Leave out the cells without function, as the flow's final netlist does
NETLIST_TCL = """\
read_db {%(db)s}
%(edit)s
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        set type [$master getType]
        if {!$signal_pins || $type in {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH
                CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
            lappend physical_only [$master getName]
        }
    }
}
puts "scan_shift: leaving out $physical_only"
write_verilog -remove_cells $physical_only {%(netlist)s}
"""

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Failure(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def run_step(name, command, log_path, stream=False):
    say(f"running {name}, log in {log_path}")
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    except OSError as error:
        raise Failure(f"{name} cannot start: {error}")

    # Kill a step that runs past its limit, even when it prints nothing
    watchdog = threading.Timer(TIMEOUTS[name], process.kill)
    watchdog.start()
    lines = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line)
            if stream:
                print(line, end="", flush=True)
    process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    if timed_out:
        raise Failure(f"{name} ran past its {TIMEOUTS[name]} s limit")
    if process.returncode != 0:
        if not stream:
            sys.stdout.writelines(lines[-15:])
        raise Failure(f"{name} exited with status {process.returncode}")
    return lines


def require(path, what):
    if not Path(path).is_file():
        raise Failure(f"{what} {path} is missing")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    """Instances and nets of one flat module, as write_verilog gives them."""

    def __init__(self, path, outputs):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
        self.stream = list(tokens(text))
        self.position = 0
        self.parse()
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                if isinstance(net, str) and pin in outputs.get(self.cells[inst], ()):
                    self.driver[net] = (inst, pin)

    def next(self):
        token = self.stream[self.position]
        self.position += 1
        return token

    def skip_to_semicolon(self):
        while self.next() != ("mark", ";"):
            pass

    def net(self):
        kind, value = self.next()
        if kind == "mark" and value == "{":
            parts = []
            while True:
                parts.append(self.net())
                if self.next() == ("mark", "}"):
                    return parts
        if kind == "name" and self.stream[self.position] == ("mark", "["):
            self.position += 1
            index = self.next()[1]
            self.next()
            return f"{value}[{index}]"
        if kind == "number":
            return None
        return value

    def parse(self):
        while self.position < len(self.stream):
            kind, value = self.next()
            if value in ("module", "input", "output", "inout", "wire", "supply0", "supply1"):
                self.skip_to_semicolon()
            elif value == "assign":
                target = self.net()
                self.next()
                source = self.net()
                self.skip_to_semicolon()
                inst = f"assign {target}"
                self.cells[inst] = "assign"
                self.pins[inst] = {"A": source, "X": target}
                self.driver[target] = (inst, "X")
            elif value == "endmodule":
                break
            else:
                inst = self.next()[1]
                self.cells[inst] = value
                pins = {}
                self.next()
                while True:
                    token = self.next()
                    if token == ("mark", ")"):
                        break
                    if token == ("mark", "."):
                        pin = self.next()[1]
                        self.next()
                        if self.stream[self.position] == ("mark", ")"):
                            net = None
                        else:
                            net = self.net()
                        self.next()
                        if net is not None:
                            pins[pin] = net
                self.skip_to_semicolon()
                self.pins[inst] = pins


def cell_outputs(models):
    outputs = {}
    module = None
    for line in Path(models).read_text().splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            outputs[module] = set()
        match = re.match(r"\s*output\s+(?:logic\s+)?(?:\[[^]]*\]\s*)?(\w+)", line)
        if match and module:
            outputs[module].add(match.group(1))
    return outputs


def trace_chain(netlist, index, limit):
    """Walk back from dft_scan_out[index] to a scan input, through SCD and Q."""
    net = f"dft_scan_out[{index}]"
    reached = f"dft_scan_out[{index}]"
    invert = 0
    flops = []
    visited = set()
    while True:
        if net is None:
            return flops[::-1], invert, None, f"{reached} is unconnected or tied"
        match = re.fullmatch(r"dft_scan_in\[(\d+)\]", net)
        if match:
            return flops[::-1], invert, int(match.group(1)), None
        if net not in netlist.driver:
            return flops[::-1], invert, None, f"net {net} has no driver"
        inst, pin = netlist.driver[net]
        cell = netlist.cells[inst]
        if cell == "assign" or BUFFER.match(cell):
            reached = f"{inst}/A"
            net = netlist.pins[inst].get("A")
        elif INVERTER.match(cell):
            reached = f"{inst}/A"
            invert ^= 1
            net = netlist.pins[inst].get("A")
        elif SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            if inst in visited or len(flops) > limit:
                return flops[::-1], invert, None, f"the chain closes a loop at {inst}"
            visited.add(inst)
            flops.append(inst)
            invert ^= pin == "Q_N"
            reached = f"{inst}/SCD"
            net = netlist.pins[inst].get("SCD")
        else:
            return flops[::-1], invert, None, f"net {net} is driven by {cell} {inst}/{pin}"


def unused_spare(netlist, inst):
    # A spare flop stays out of the chains only while a tie holds its clock
    if not inst.startswith(SPARE_PREFIX):
        return False
    driver = netlist.driver.get(netlist.pins[inst].get("CLK"))
    return driver is not None and netlist.cells[driver[0]].startswith("sg13g2_tie")


def read_length_changes(path):
    changes = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(\d+)\s+([+-]\d+)", line)
        if not match or int(match.group(1)) >= CHAINS:
            raise Failure(f"{path} line {number} is not a chain and a signed change")
        changes[int(match.group(1))] = int(match.group(2))
    return changes


def write_models(run, liberty, kit_cells):
    # Take the functional models from Liberty, except those that the kit cell
    # file writes itself, because yosys leaves out the clock gate.
    raw = run / "liberty_cells.v"
    run_step("yosys", ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {raw}"],
             run / "yosys.log")
    own = set(re.findall(r"^\s*module\s+(\w+)", kit_cells.read_text(), flags=re.M))
    kept = []
    for block in re.findall(r"^module\b.*?^endmodule\s*$", raw.read_text(), flags=re.M | re.S):
        name = re.match(r"module\s+(\w+)", block).group(1)
        if name not in own:
            kept.append(block)
    models = run / "cells.v"
    models.write_text("// Generated by scripts/scan_shift.py from the kit's Liberty\n\n" + "\n\n".join(kept) + "\n")
    say(f"{len(kept)} cell models from Liberty, {len(own)} from {kit_cells.relative_to(ROOT)}")
    return models


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a layout database")
    parser.add_argument("--db", required=True, help="database from the flow")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--edit", help="Tcl applied to the database before the netlist is written")
    parser.add_argument("--length-change", help="file of chain and signed change to its expected length")
    args = parser.parse_args()
    start = time.time()

    # Check the inputs
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = Path(pdk) / LIBERTY
    require(args.db, "database")
    require(liberty, "Liberty")
    require(BENCH, "bench")
    require(KIT_CELLS, "kit cell models")
    if args.edit:
        require(args.edit, "database edit")
    if args.length_change:
        require(args.length_change, "length change file")

    # Give each database and case its own folder
    name = f"{Path(args.db).resolve().parent.name}-{Path(args.db).stem}"
    for case in (args.edit, args.length_change):
        if case:
            name += "-" + Path(case).stem
    run = Path(args.work) / name
    run.mkdir(parents=True, exist_ok=True)
    for stale in ("netlist.v", "chains.txt", "sim.vvp"):
        (run / stale).unlink(missing_ok=True)
    say(f"database {args.db}, run folder {run}")

    # Write the netlist
    netlist_path = run / "netlist.v"
    script = run / "netlist.tcl"
    edit = f"source {{{Path(args.edit).resolve()}}}" if args.edit else ""
    script.write_text("# Generated by scripts/scan_shift.py\n"
                      + NETLIST_TCL % {"db": Path(args.db).resolve(), "edit": edit, "netlist": netlist_path.resolve()})
    run_step("openroad", ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
             run / "netlist.log")
    require(netlist_path, "netlist")
    models = write_models(run, liberty, KIT_CELLS)

    # Trace the chains in the netlist
    outputs = cell_outputs(models)
    outputs.update(cell_outputs(KIT_CELLS))
    outputs.update(cell_outputs(BENCH))
    netlist = Netlist(netlist_path, outputs)
    flops = {inst for inst, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    say(f"netlist has {len(netlist.cells)} cells, {len(flops)} scan flops")
    problems = []
    owner = {}
    lengths = {}
    inverts = {}
    for index in range(CHAINS):
        chain, invert, source, error = trace_chain(netlist, index, len(flops))
        if error is None and source != index:
            error = f"it starts at dft_scan_in[{source}]"
        for inst in chain:
            if inst in owner:
                error = error or f"{inst} is also in chain {owner[inst]}"
            owner.setdefault(inst, index)
        lengths[index] = len(chain)
        inverts[index] = invert
        ends = f", {chain[0]} to {chain[-1]}" if chain else ""
        if error:
            problems.append(f"chain {index}: {error}")
            say(f"chain {index}: broken, {len(chain)} flops traced back from dft_scan_out[{index}], {error}")
        else:
            say(f"chain {index}: {len(chain)} flops{', inverting' if invert else ''}{ends}")
    outside = sorted(flops - set(owner))
    spares = [inst for inst in outside if unused_spare(netlist, inst)]
    if spares:
        say(f"{len(spares)} spare flops with a tied clock are in no chain, as planned")
    outside = [inst for inst in outside if inst not in spares]
    if outside:
        problems.append(f"{len(outside)} scan flops in no chain")
        say(f"{len(outside)} scan flops are in no chain, for example {' '.join(outside[:5])}")
    say(f"chains hold {min(lengths.values())} to {max(lengths.values())} flops, {len(owner)} in all")

    # Apply a deliberate change of the expected lengths
    if args.length_change:
        for index, change in read_length_changes(args.length_change).items():
            say(f"chain {index}: {lengths[index]} flops traced, "
                f"{lengths[index] + change} expected by {args.length_change}")
            lengths[index] += change

    # Simulate every chain, broken ones too, so that the bench names them
    usable = {index: length for index, length in lengths.items() if length > 0}
    if len(usable) < CHAINS:
        problems.append("no flop traced in chains " + " ".join(str(i) for i in sorted(set(lengths) - set(usable))))
        raise Failure("; ".join(problems))
    chains_file = run / "chains.txt"
    chains_file.write_text("".join(f"{index} {lengths[index]} {inverts[index]}\n" for index in range(CHAINS)))

    # Compile with every warning but the inherited timescale, and fail on any
    binary = run / "sim.vvp"
    warnings = run_step("iverilog", ["iverilog", "-g2012", "-Wall", "-Wno-timescale", "-o", str(binary),
                                     "-s", "scan_shift_tb", str(BENCH), str(KIT_CELLS), str(models),
                                     str(netlist_path)], run / "compile.log")
    if warnings:
        sys.stdout.writelines(warnings[:10])
        problems.append(f"iverilog gave {len(warnings)} warning{'s' if len(warnings) > 1 else ''}")

    # Run the bench and keep its own report when it fails
    stopped = None
    try:
        lines = run_step("vvp", ["vvp", "-n", str(binary), f"+chains={chains_file}"], run / "sim.log", stream=True)
    except Failure as failure:
        if "exited with status" not in str(failure):
            raise
        stopped = str(failure)
        lines = (run / "sim.log").read_text().splitlines()
    failed = [line.split(":")[-1].split() for line in lines if line.startswith("scan_shift_tb: FAIL in")]
    if failed:
        problems.append(f"simulation failed in chain{'s' if len(failed[0]) > 1 else ''} {' '.join(failed[0])}")
    elif stopped or not any(line.startswith("scan_shift_tb: PASS") for line in lines):
        problems.append(f"simulation ended without a result{', ' + stopped if stopped else ''}")
    if problems:
        raise Failure("; ".join(problems))
    say(f"PASS, {CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flops shifted bit for bit "
        f"from {args.db} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    started = time.time()
    try:
        main()
    except Failure as failure:
        say(f"FAIL, {failure} ({time.time() - started:.0f} s)")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL, the script stopped on {type(error).__name__}: {error}")
        sys.exit(1)
