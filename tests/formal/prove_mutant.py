#!/usr/bin/env python3
"""Mutant proof against a miter of the sequencer or of the restore path"""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
FORMAL = ROOT / "tests" / "formal"
RTL = ROOT / "rtl"

# Files of each miter, the modules that it takes as mutant copies, and the instance of each
MITERS = {
    "sequencer": {
        "top": "sequencer_miter",
        "files": [FORMAL / "clock_gate_open.sv", RTL / "secded_encode.sv", RTL / "secded_decode.sv",
                  RTL / "gearbox_unpack.sv", RTL / "ist_sequencer.sv"],
        "mutants": {"ist_sequencer": "u_mutant"},
        "multiclock": False,
    },
    "restore": {
        "top": "restore_miter",
        "files": [ROOT / "tb" / "kit_cells.sv", FORMAL / "macro_stubs.sv", RTL / "clock_gate.sv", RTL / "sram_256x64.sv",
                  RTL / "sram_256x48.sv", RTL / "secded_encode.sv", RTL / "secded_decode.sv", RTL / "chain_port.sv",
                  RTL / "ist_sequencer.sv", RTL / "save_memory.sv", RTL / "gearbox_unpack.sv"],
        "mutants": {"save_memory": "u_memory_mutant", "gearbox_unpack": "u_unpack_mutant"},
        "multiclock": True,
    },
}


def fail(message):
    print(f"prove: FAIL: {message}")
    sys.exit(1)


def mutant_copy(module, source, edits, label):
    """Apply each edit exactly once and rename the module"""
    for old, new in edits:
        count = source.count(old)
        if count != 1:
            fail(f"the text {old!r} occurs {count} times in {label}, expected once")
        source = source.replace(old, new)
    header = f"module {module} #("
    if source.count(header) != 1:
        fail(f"{label} does not declare {module} exactly once")
    return source.replace(header, f"module {module}_mutant #(")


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

    # Pick the miter and the module that the edits change
    miter_name = spec.get("miter", "sequencer")
    if miter_name not in MITERS:
        fail(f"no miter named {miter_name!r}")
    miter = MITERS[miter_name]
    module = pathlib.Path(spec["file"]).stem
    if module not in miter["mutants"]:
        fail(f"the {miter_name} miter takes no mutant of {spec['file']}")

    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Write a mutant copy of every module that the miter duplicates, edited or not
    mutant_files = []
    for copied in miter["mutants"]:
        source = (RTL / f"{copied}.sv").read_text()
        edits = spec["edits"] if copied == module else []
        path = work / f"{copied}_mutant.sv"
        path.write_text(mutant_copy(copied, source, edits, spec["file"]))
        mutant_files.append(path)

    # Let the named registers of the mutant start from any value
    instance = miter["mutants"][module]
    arbitrary = ""
    for register in spec.get("arbitrary", []):
        wire = f"w:{instance}.{register}"
        arbitrary += f"select -assert-min 1 {wire} %ci1:+$dff[Q] t:$dff %i\n"
        arbitrary += f"setattr -unset init {wire}\n"
        arbitrary += f"select -assert-none {wire} a:init %i\n"

    # Write the proof
    files = miter["files"] + mutant_files + [FORMAL / f"{miter['top']}.sv"]
    names = " ".join(path.name for path in files)
    parameters = f"-G POWER_ON_RESET={1 if spec.get('power_on_reset', False) else 0}"
    if miter_name == "sequencer":
        parameters += f" -G QUALIFIED={1 if spec.get('qualified', False) else 0}"
    else:
        parameters += f" -G MUTANT_MEMORY={1 if module == 'save_memory' else 0}"
        parameters += f" -G RESET_EDGES={int(spec.get('reset_edges', 0))}"
    multiclock = "multiclock on\n" if miter["multiclock"] else ""

    # Merge the logic that both copies share, which shortens the proof. Plain
    # opt_merge keeps apart the $anyseq drivers of the macro stubs, which
    # -share_all would wrongly merge into one.
    file_list = "\n".join(str(path) for path in files)
    sby = f"""[options]
mode prove
{multiclock}
[engines]
abc pdr

[script]
read_slang {names} --top {miter['top']} {parameters}
prep -top {miter['top']}
setundef -undriven -anyseq
setundef -zero -init
{arbitrary}opt_merge
opt_clean

[files]
{file_list}
"""
    (work / "proof.sby").write_text(sby)

    # Run SBY in a session of its own, so that a time-out also stops its solvers
    print(f"prove: running SBY with abc pdr on the {miter_name} miter in {work}")
    command = ["sby", "-f", "proof.sby"]
    process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, 9)
        process.communicate()
        fail(f"{name}: no verdict within {arguments.timeout} s")
    (work / "sby.log").write_text(output)
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"

    # Only a proof counts as a pass
    for line in output.splitlines():
        if "summary" in line or "Assert failed" in line:
            print(f"prove: {line.strip()}")
    if status != "PASS":
        fail(f"{name}: SBY status {status}, see {work / 'sby.log'}")
    print(f"prove: PASS {name}")


if __name__ == "__main__":
    main()
