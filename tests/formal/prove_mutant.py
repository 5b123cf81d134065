#!/usr/bin/env python3
"""Sequencer mutant proof"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
FORMAL = ROOT / "tests" / "formal"


def fail(message):
    print(f"prove: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spec", help="JSON file that names the edits of the mutation")
    parser.add_argument("--work", default="build/formal", help="folder for the proof's files")
    parser.add_argument("--timeout", type=int, default=600, help="seconds before the proof counts as failed")
    arguments = parser.parse_args()

    spec_path = pathlib.Path(arguments.spec)
    spec = json.loads(spec_path.read_text())
    name = spec_path.stem
    work = (ROOT / arguments.work / name).resolve()
    print(f"prove: {name}: {spec['mutation']}")

    # Apply the edits to a copy of the RTL, each exactly once
    source = (ROOT / spec["file"]).read_text()
    for old, new in spec["edits"]:
        count = source.count(old)
        if count != 1:
            fail(f"the text {old!r} occurs {count} times in {spec['file']}, expected once")
        source = source.replace(old, new)
    header = "module ist_sequencer #("
    if source.count(header) != 1:
        fail(f"{spec['file']} does not declare ist_sequencer exactly once")
    source = source.replace(header, "module ist_sequencer_mutant #(")

    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    (work / "ist_sequencer_mutant.sv").write_text(source)

    # Write the proof
    qualified = 1 if spec.get("qualified", False) else 0
    sby = f"""[options]
mode prove

[engines]
abc pdr

[script]
read_slang clock_gate_open.sv secded_encode.sv secded_decode.sv gearbox_unpack.sv ist_sequencer.sv ist_sequencer_mutant.sv sequencer_miter.sv --top sequencer_miter -G QUALIFIED={qualified}
prep -top sequencer_miter
setundef -zero -init

[files]
{FORMAL / 'clock_gate_open.sv'}
{ROOT / 'rtl' / 'secded_encode.sv'}
{ROOT / 'rtl' / 'secded_decode.sv'}
{ROOT / 'rtl' / 'gearbox_unpack.sv'}
{ROOT / 'rtl' / 'ist_sequencer.sv'}
{work / 'ist_sequencer_mutant.sv'}
{FORMAL / 'sequencer_miter.sv'}
"""
    (work / "proof.sby").write_text(sby)

    # Run it; only a proof counts as a pass
    print(f"prove: running SBY with abc pdr in {work}")
    command = ["sby", "-f", "proof.sby"]
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name}: no verdict within {arguments.timeout} s")
    (work / "sby.log").write_text(result.stdout + result.stderr)
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    for line in result.stdout.splitlines():
        if "summary" in line or "Assert failed" in line:
            print(f"prove: {line.strip()}")
    if status != "PASS":
        fail(f"{name}: SBY status {status}, see {work / 'sby.log'}")
    print(f"prove: PASS {name}")


if __name__ == "__main__":
    main()
