#!/usr/bin/env python3
"""Write the Brno-IST hand-off views of one revision."""

import argparse
import filecmp
import os
import shutil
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


def say(text):
    with PRINT_LOCK:
        print(f"handoff_views: {text}", flush=True)


def fail(text):
    print(f"handoff_views: FAILED: {text}", flush=True)
    sys.exit(1)


def require(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{what} {path} is missing or empty")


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

    # Copy the layout and the parasitics
    shutil.copyfile(gds, out / "brno_ist.gds")
    for corner in CORNERS:
        shutil.copyfile(args.signoff / "parasitics" / f"{corner}.spef", out / f"brno_ist_{corner}.spef")
    say("GDS and parasitics copied")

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
    # Share the cores between the sessions, one thread each
    threads = 1 if len(sessions) > 1 else jobs
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        problems = list(pool.map(lambda session: run_session(*session, work, threads), sessions))
    problems = [problem for problem in problems if problem]
    if problems:
        fail("\n".join(problems))


if __name__ == "__main__":
    main()
