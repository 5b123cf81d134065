#!/usr/bin/env python3
"""Write the Brno-IST hand-off views of one revision."""

import argparse
import filecmp
import os
import shutil
import struct
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift")
PRINT_LOCK = threading.Lock()
WEEKDAYS = ("Monday", "Tuesday", "Wednesday", "Thursday", "Friday", "Saturday", "Sunday")
MONTHS = ("January", "February", "March", "April", "May", "June", "July", "August", "September",
          "October", "November", "December")
GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05
GDS_ENDLIB = 0x04


def say(text):
    with PRINT_LOCK:
        print(f"handoff_views: {text}", flush=True)


def fail(text):
    print(f"handoff_views: FAILED: {text}", flush=True)
    sys.exit(1)


def require(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{what} {path} is missing or empty")


def view_date():
    # Date every view with SOURCE_DATE_EPOCH, or else with 0 (1 January 1970)
    # The flow's GDS and sign-off's SPEF carry the time they were written, so
    # two builds of one database gave different files.
    text = os.environ.get("SOURCE_DATE_EPOCH", "0")
    if not text.isdigit():
        fail(f"SOURCE_DATE_EPOCH is {text!r}, not a count of seconds")
    return time.gmtime(int(text))


def copy_spef(source, target, date):
    # Rewrite the header's *DATE line and copy the rest unchanged
    stamp = (f"{date.tm_hour:02d}:{date.tm_min:02d}:{date.tm_sec:02d} {WEEKDAYS[date.tm_wday]} "
             f"{MONTHS[date.tm_mon - 1]} {date.tm_mday:02d}, {date.tm_year}")
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for _ in range(100):
            line = reader.readline()
            if line.startswith(b"*DATE "):
                writer.write(f'*DATE "{stamp}"\n'.encode())
                shutil.copyfileobj(reader, writer, 1 << 20)
                return
            if not line or line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET")):
                break
            writer.write(line)
    fail(f"{source} has no *DATE line in its header")


def copy_gds(source, target, date):
    # Rewrite the 12 date words of every BGNLIB and BGNSTR record
    # The records are walked from the start, so that only real date words are
    # changed and no coordinate that happens to look like one.
    data = bytearray(Path(source).read_bytes())
    words = struct.pack(">12h", *(2 * (date.tm_year, date.tm_mon, date.tm_mday,
                                       date.tm_hour, date.tm_min, date.tm_sec)))
    position = 0
    dated = {GDS_BGNLIB: 0, GDS_BGNSTR: 0}
    while True:
        if position + 4 > len(data):
            fail(f"{source} ends at byte {position} without ENDLIB")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            fail(f"{source} has a record of {length} bytes at byte {position}")
        if record in dated:
            if length != 28:
                fail(f"{source} has a date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = words
            dated[record] += 1
        position += length
        if record == GDS_ENDLIB:
            break
    if any(data[position:]):
        fail(f"{source} holds data after ENDLIB at byte {position}")
    if dated[GDS_BGNLIB] != 1 or dated[GDS_BGNSTR] == 0:
        fail(f"{source} has {dated[GDS_BGNLIB]} libraries and {dated[GDS_BGNSTR]} structures")
    Path(target).write_bytes(data)
    return dated[GDS_BGNSTR]


def run_session(name, script, settings, work, threads):
    # Run one OpenROAD session and keep its log
    log = work / f"{name}.log"
    environment = dict(os.environ, **settings)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    start = time.time()
    say(f"{name} started")
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("[ERROR", "Error"))]
    if result.returncode != 0 or errors:
        tail = "\n".join(text.splitlines()[-15:])
        return f"{name} failed after {seconds:.0f} s, see {log}\n{tail}"
    say(f"{name} ended after {seconds:.0f} s")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--results", type=Path, required=True, help="the revision's flow results folder")
    parser.add_argument("--signoff", type=Path, required=True, help="the revision's sign-off output folder")
    parser.add_argument("--period", required=True, help="clk period in ns")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--libs-slow", required=True)
    parser.add_argument("--libs-typ", required=True)
    parser.add_argument("--libs-fast", required=True)
    parser.add_argument("--sdc-func", type=Path, required=True)
    parser.add_argument("--sdc-shift", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    libs = {"slow_1p08V_125C": args.libs_slow.split(), "typ_1p20V_25C": args.libs_typ.split(),
            "fast_1p32V_m40C": args.libs_fast.split()}
    database = args.results / "6_final.odb"
    gds = args.results / "6_final.gds"

    # Check the inputs
    say(f"{args.variant} revision at {args.period} ns from {args.results}")
    for path, what in ((database, "database"), (gds, "GDS")):
        require(path, what)
    for corner in CORNERS:
        require(args.signoff / "parasitics" / f"{corner}.spef", "sign-off parasitics")
        for lib in libs[corner]:
            require(Path(lib), "Liberty")
    # The sign-off run keeps the database it extracted, so the parasitics are
    # delivered only if that copy is this database.
    extracted = args.signoff / "layout" / "final.odb"
    require(extracted, "sign-off database copy")
    if not filecmp.cmp(extracted, database, shallow=False):
        fail(f"{extracted} differs from {database}: the sign-off parasitics belong to another database")
    say("the sign-off parasitics were extracted from this database")

    out = args.out
    work = out / "work"
    if out.exists():
        shutil.rmtree(out)
    work.mkdir(parents=True)

    # Copy the layout and the parasitics with a fixed date
    date = view_date()
    dated = copy_gds(gds, out / "brno_ist.gds", date)
    for corner in CORNERS:
        copy_spef(args.signoff / "parasitics" / f"{corner}.spef", out / f"brno_ist_{corner}.spef", date)
    say(f"GDS and parasitics copied, dated {time.strftime('%Y-%m-%d %H:%M:%S', date)} UTC "
        f"(1 library and {dated} structures in the GDS)")

    # Write each mode's constraints, the abstract and the netlist
    slow = CORNERS[0]
    common = {"HANDOFF_DB": str(database), "CLK_PERIOD_NS": args.period}
    sessions = []
    for mode in MODES:
        settings = dict(common,
                        HANDOFF_LIBS=" ".join(libs[slow]),
                        HANDOFF_SPEF=str(out / f"brno_ist_{slow}.spef"),
                        HANDOFF_SDC=str(args.sdc_func if mode == "func" else args.sdc_shift),
                        HANDOFF_MODE=mode,
                        HANDOFF_SDC_OUT=str(out / f"brno_ist_{mode}.sdc"),
                        HANDOFF_VIEW_SDC=str(work / f"view_{mode}.sdc"),
                        HANDOFF_LEF=str(out / "brno_ist.lef") if mode == "func" else "",
                        HANDOFF_NETLIST=str(out / "brno_ist.v"))
        sessions.append((f"constraints_{mode}", SCRIPTS / "handoff_mode.tcl", settings))
    run_all(sessions, work, args.jobs)

    # Write one timing model a corner and mode, each in a session of its own
    sessions = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"brno_ist_{mode}_{corner}"
            settings = dict(common,
                            HANDOFF_LIBS=" ".join(libs[corner]),
                            HANDOFF_SPEF=str(out / f"brno_ist_{corner}.spef"),
                            HANDOFF_VIEW_SDC=str(work / f"view_{mode}.sdc"),
                            HANDOFF_MODEL=str(out / f"{name}.lib"),
                            HANDOFF_LIBRARY=name,
                            HANDOFF_SLACKS=str(work / f"flat_{mode}_{corner}.tsv"),
                            HANDOFF_SLACKS_NOMINAL=str(work / f"flat_nominal_{mode}_{corner}.tsv"))
            sessions.append((f"model_{mode}_{corner}", SCRIPTS / "handoff_model.tcl", settings))
    run_all(sessions, work, args.jobs)

    # List what was written
    for path in sorted(out.iterdir()):
        if path.is_file():
            say(f"wrote {path.name} ({path.stat().st_size:,} bytes)")
    say(f"{args.variant} views written to {out}")


def run_all(sessions, work, jobs):
    # Run the sessions side by side, one thread each
    # A session's thread count stays 1 whatever the number of jobs, so that
    # the views never depend on it.
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        problems = list(pool.map(lambda session: run_session(*session, work, 1), sessions))
    problems = [problem for problem in problems if problem]
    if problems:
        fail("\n".join(problems))


if __name__ == "__main__":
    main()
