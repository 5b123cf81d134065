#!/usr/bin/env python3
"""Mutant proof against a miter of the sequencer, the restore path or the whole block"""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
FORMAL = ROOT / "tests" / "formal"
RTL = ROOT / "rtl"

# Files of each miter, the modules that it takes as mutant copies, and the instance of each
# A miter without an engine runs abc pdr. A lemma is a proof of the RTL alone whose
# assertions the miter assumes, and runs first.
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
    "unpack": {
        "top": "unpack_miter",
        "files": [ROOT / "tb" / "kit_cells.sv", RTL / "clock_gate.sv", RTL / "secded_encode.sv", RTL / "secded_decode.sv",
                  RTL / "gearbox_unpack.sv"],
        "mutants": {"gearbox_unpack": "u_unpack_mutant"},
        "multiclock": True,
        "engine": "smtbmc yices",
        "depth": 6,
        "lemma": {
            "top": "restore_timing",
            "files": [FORMAL / "clock_gate_open.sv", FORMAL / "macro_stubs.sv", RTL / "sram_256x64.sv",
                      RTL / "sram_256x48.sv", RTL / "secded_encode.sv", RTL / "ist_sequencer.sv",
                      RTL / "save_memory.sv"],
        },
    },
    "release": {
        "top": "reset_release",
        "files": [ROOT / "tb" / "kit_cells.sv", FORMAL / "macro_stubs.sv"]
                 + [RTL / f"{name}.sv" for name in ("clock_mux", "clock_gate", "bit_sync", "reset_sync", "axi_lite_slave",
                                                    "ist_regs", "ist_sequencer", "prpg", "phase_shifter", "chain_port",
                                                    "misr", "crc_fold", "gearbox_pack", "sram_256x64", "sram_256x48",
                                                    "secded_encode", "secded_decode", "save_memory", "gearbox_unpack",
                                                    "brno_ist")],
        "mutants": {"reset_sync": "u_mutant.u_main_reset", "brno_ist": "u_mutant"},
        "renames": {"brno_ist": [["reset_sync u_main_reset", "reset_sync_mutant u_main_reset"]]},
        "multiclock": True,
        "engine": "smtbmc yices",
        "depth": 6,
        "reset_state": {"top": "brno_ist", "reset": "rst_main_n"},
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
    header = re.compile(rf"^module {module}(?=\s*(#\(|\())", re.MULTILINE)
    if len(header.findall(source)) != 1:
        fail(f"{label} does not declare {module} exactly once")
    return header.sub(f"module {module}_mutant", source)


def reset_state_include(miter, spec, work):
    """Write the comparison of every register of one reset with its reset value"""
    state = miter["reset_state"]
    sources = [path for path in miter["files"] if path.stem != state["top"]] + [RTL / f"{state['top']}.sv"]
    netlist = work / "state.json"
    script = (f"read_slang {' '.join(str(path) for path in sources)} --top {state['top']}; "
              f"hierarchy -top {state['top']}; proc; setattr -set keep 1 t:$aldff t:$adff; flatten; opt_clean; "
              f"write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=work, capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        fail(f"yosys could not list the registers of {state['top']}: {result.stderr.strip()[-400:]}")
    module = json.loads(netlist.read_text())["modules"][state["top"]]
    reset_bit = module["netnames"][state["reset"]]["bits"][0]

    # Find each register that the reset clears or sets, with its value
    values = {}
    for cell in module["cells"].values():
        connections = cell["connections"]
        if cell["type"] == "$aldff" and connections["ALOAD"] == [reset_bit]:
            if int(cell["parameters"]["ALOAD_POLARITY"], 2) != 0:
                fail("a register loads its reset value while the reset is high")
            reset_values = connections["AD"]
        elif cell["type"] == "$adff" and connections["ARST"] == [reset_bit]:
            reset_values = list(reversed(cell["parameters"]["ARST_VALUE"]))
        else:
            continue
        for bit, value in zip(connections["Q"], reset_values):
            if value not in ("0", "1"):
                fail(f"a register of {state['top']} has no constant reset value")
            values[bit] = value
    if not values:
        fail(f"no register of {state['top']} is reset by {state['reset']}")

    # Name each bit after the shortest user wire that carries it
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$") or net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if bit in values and (bit not in names or len(name) < len(names[bit][0])):
                names[bit] = (name, index)
    if len(names) != len(values):
        fail(f"{len(values) - len(names)} register bits of {state['top']} carry no name")

    # Compare bit by bit, apart from the early registers in the late group
    early_bits = set()
    for register in spec.get("early", []):
        if register not in module["netnames"]:
            fail(f"{state['top']} has no register {register}")
        early_bits.update(module["netnames"][register]["bits"])
    if not early_bits <= set(values):
        fail(f"an early register is not reset by {state['reset']}")
    terms = {"in_reset_state": [], "late_in_reset_state": []}
    for group in terms:
        wires = {}
        for bit, (name, index) in names.items():
            if group == "in_reset_state" or bit not in early_bits:
                wires.setdefault(name, {})[index] = values[bit]

        # Mask each wire to its register bits, which also serves packed arrays
        for name in sorted(wires):
            width = len(module["netnames"][name]["bits"])
            value = "".join(wires[name].get(index, "0") for index in reversed(range(width)))
            mask = "".join("1" if index in wires[name] else "0" for index in reversed(range(width)))
            terms[group].append(f"(((u_mutant.{name} ^ {width}'b{value}) & {width}'b{mask}) == {width}'d0)")
    include = work / "reset_state.svh"
    include.write_text("\n".join(f"    assign {group} = " + "\n        && ".join(group_terms) + ";\n"
                                 for group, group_terms in terms.items()))
    print(f"prove: comparing {len(values)} register bits of {state['top']} with their reset values")
    return include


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
        edits = edits + miter.get("renames", {}).get(copied, [])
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
    if "reset_state" in miter:
        files.append(reset_state_include(miter, spec, work))
    names = " ".join(path.name for path in files if path.suffix == ".sv")
    parameters = f"-G POWER_ON_RESET={1 if spec.get('power_on_reset', False) else 0}"
    if miter_name == "sequencer":
        parameters += f" -G QUALIFIED={1 if spec.get('qualified', False) else 0}"
    elif miter_name != "unpack":
        parameters += f" -G RESET_EDGES={int(spec.get('reset_edges', 0))}"
    if miter_name == "restore":
        parameters += f" -G MUTANT_MEMORY={1 if module == 'save_memory' else 0}"
    if miter_name == "unpack":
        parameters += f" -G WORD={int(spec['word'])}"
    multiclock = "multiclock on\n" if miter["multiclock"] else ""

    # Leave the block's own cycle-tie assertions to the testbench, and keep every reset register
    # The assertions hold in every run but are not inductive. The registers that
    # drive only macro stub pins or those assertions would otherwise be removed,
    # and their reset values would go unchecked.
    shared = ""
    if "reset_state" in miter:
        shared = f"hierarchy -top {miter['top']}\nproc\n"
        shared += "chformal -assert -remove t:$check a:src=brno_ist* a:src=save_memory.sv* %u %i\n"
        shared += "setattr -set keep 1 t:$aldff t:$adff\n"

    proofs = []
    lemma = miter.get("lemma")
    if lemma:
        lemma_files = lemma["files"] + [FORMAL / f"{lemma['top']}.sv"]
        (work / "lemma").mkdir()

        # Edit the lemma's own RTL where a failing case asks for it
        for edited, edits in spec.get("lemma_edits", {}).items():
            source = (ROOT / edited).read_text()
            for old, new in edits:
                if source.count(old) != 1:
                    fail(f"the text {old!r} occurs {source.count(old)} times in {edited}, expected once")
                source = source.replace(old, new)
            path = work / "lemma" / pathlib.Path(edited).name
            path.write_text(source)
            lemma_files = [path if original.name == path.name else original for original in lemma_files]

        lemma_names = " ".join(path.name for path in lemma_files)
        lemma_script = f"read_slang {lemma_names} --top {lemma['top']}\nprep -top {lemma['top']}\n"
        proofs.append(("lemma", work / "lemma", lemma_files, lemma_script, "", "abc pdr"))
    script = f"read_slang {names} --top {miter['top']} {parameters}\n{shared}prep -top {miter['top']}\n"
    options = multiclock + (f"depth {miter['depth']}\n" if "depth" in miter else "")
    proofs.append(("miter", work, files, script, options, miter.get("engine", "abc pdr")))

    # Prove the lemma that the miter assumes, then the miter, within one time-out
    deadline = time.monotonic() + arguments.timeout
    for kind, folder, proof_files, proof_script, proof_options, engine in proofs:
        folder.mkdir(parents=True, exist_ok=True)
        file_list = "\n".join(str(path) for path in proof_files)

        # Merge the logic that both copies share, which shortens the proof. Plain
        # opt_merge keeps apart the $anyseq drivers of the macro stubs, which
        # -share_all would wrongly merge into one.
        sby = f"""[options]
mode prove
{proof_options}
[engines]
{engine}

[script]
{proof_script}setundef -undriven -anyseq
setundef -zero -init
{arbitrary if kind == "miter" else ""}opt_merge
opt_clean

[files]
{file_list}
"""
        (folder / "proof.sby").write_text(sby)
        top = lemma["top"] if kind == "lemma" else miter["top"]
        label = f"{name} ({top})" if lemma else name
        run_proof(folder, label, top, engine, deadline)
    if lemma:
        print(f"prove: PASS {name}")


def run_proof(folder, label, top, engine, deadline):
    """Run SBY in a session of its own, so that a time-out also stops its solvers"""
    print(f"prove: running SBY with {engine} on {top} in {folder}")
    command = ["sby", "-f", "proof.sby"]
    process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    timeout = max(1, int(deadline - time.monotonic()))
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, 9)
        process.communicate()
        fail(f"{label}: no verdict within the time-out")
    (folder / "sby.log").write_text(output)
    status_file = folder / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"

    # Only a proof counts as a pass
    for line in output.splitlines():
        if "summary" in line or "Assert failed" in line:
            print(f"prove: {line.strip()}")
    if status != "PASS":
        fail(f"{label}: SBY status {status}, see {folder / 'sby.log'}")
    print(f"prove: PASS {label}")


if __name__ == "__main__":
    main()
