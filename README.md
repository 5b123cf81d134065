# Brno-IST

Brno-IST is the in-field logic BIST and scan save/restore controller of one
processor cluster.  On a software request it quiesces the cluster's lockstep
core pair, saves the state of the pair's 256 scan chains into 14 SRAM macros
with SEC-DED protection and a CRC, runs logic BIST on the chains from a PRPG
into a 256-bit MISR, restores the saved state and then releases the pair or
raises a fault.  It is one flat level, `brno_ist`, in IHP SG13G2, built with
OpenROAD-flow-scripts: the base revision at 133 MHz (7.52 ns), and later a
138 MHz (7.25 ns) revision by timing ECO on the routed base.

![Routed layout](doc/layout.png)

The picture shows the final database of run 20 (commit 9ba2744): the column
of twelve data macros on the west edge with its six pin channels, the two
check macros at the ends of the east region and the TopMetal1 straps.
`doc/congestion.png` is the global route usage of run 20's clock tree
database (`make congestion-map`, no overflow; the macros read as full).

## Status

Neither revision is signed off, and the netlist is not frozen.  Run 20 is
one `make signoff` on a clean clone of commit 9ba2744 with an empty build
folder and an empty HOME.  Its sign-off failed on two small items: setup
-0.042 ns at one CRC partial-sum register, and one SRAM A_DIN pin at
0.617 ns against 0.595 ns.  Both stand in `signoff/pending` with their
causes.  A sizing round of the ECO stage at 7.52 ns on the same database
read +0.095 ns with five pin swaps (a trial outside the base's flow), so
the next change is a final sizing stage of the base, which needs one more
clean run.  Run 19 (commit 9127bb2) met setup (+0.041 ns), hold, slew and
capacitance, and failed on stale pending rows and one clock pin, which run
20 passed.

| Target | Specification | Base, 7.52 ns (run 20) | Base, 7.52 ns (run 19) |
|---|---|---|---|
| Setup, slow corner | 0 | -0.042 ns, 1 endpoint | +0.041 ns |
| Hold, every corner and mode | 0 | +0.050 ns | +0.004 ns |
| Slew, capacitance, fanout | Liberty's limits | one A_DIN pin at 0.617 ns (limit 0.595) | met |
| Clock pin slew, typical | 150 ps | met | 181 ps at one pin |
| Setup at 7.25 ns (ECO start) | 0 after the rounds | -0.312 ns, 19 endpoints | |
| Full save / restore at L = 768 | at most 784 cycles | 771 / 775 | 771 / 775 |
| Restore read to chain_si pin | at most 5 cycles | 5 | 5 |
| Cells | about 31,000 (at most 62,000) | 34,970 synthesized, 787,187 um2 | 28,280 (sign-off's count) |
| Static IR drop | 2% per rail | 0.24% (VSS), 0.16% (VDD) | not run |
| DRC, LVS | clean | clean | not run |
| Power (workload) | | 65.3 mW | |
| Die | 4:3, 1,732.5 x 2,310 um | unchanged | unchanged |
| Equivalence, routing, antenna, gatesim | proved, clean | passed | passed |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% / 100%; passed | 100% / 100%; passed |

The figures come from `runs/20_stray_sinks.rst` and
`runs/19_tree_stage_margin.rst`, and run 20's sign-off figures are in
`runs/signoff.csv` (rows `brno_ist`).  The `brno_ist_eco` rows there are
from run 17's trial round.

What is closed: the specification and interface (doc/), the review table
(with the review of the select copies), the reference model, the RTL with
all 14 macros (with registered copies of the row and fold selects beside
their loads, which cleared the paths of run 17), the testbench (16 runs,
100% line and branch coverage, both mutant draws passing, five survivors
proved unseen by `make prove-mutants`), the constraints of both modes, scan
in 16 chains, floorplan, pins, grid, shared tie cells (6,971 to 1,107), the
clock tree with the macro lead (1.07 to 1.17 ns), balanced gated branches
and no register on a trunk net, routing, the repair stage that routes only
the nets it touched, the flow's extraction scaled to sign-off's (`make
correlate`), the ECO round stage with its sign-off variant, its count of
resized, added, removed, moved and rewired cells and its frozen-layout
check (`make eco`, `make eco-check`), the hand-off views (`make handoff`)
and the integration notes (doc/integration.rst).

What is open, each in `signoff/pending` or listed here:

- The base's last setup endpoint and A_DIN[46] transition of run 20, then
  its netlist freeze.  Run 20's own check prove-mutants failed because one
  bad input had no verdict in 600 s beside the sign-off command's drc; the
  time-out is now 30 min, and the other own checks passed.
- The 138 MHz revision on a signed-off base, the release run and release
  1.0.  ECO round 1 runs by sizing, pin swaps and cloning; on run 19's base
  it read +0.161 ns at 7.25 ns on its own timing (9 resized, 21 rewired).
  Buffering in the rounds stopped on RSZ-0074 and is left out.
- `make signoff` builds and signs off only the base; the ECO revision and the
  hand-off views have their own targets and are not yet part of it.
- The tree's 5% derates cost about 0.22 ns on each path whose clocks part at
  the root buffer (`scripts/clock_cost.tcl`, run 15); the insertion delay
  (3.2 ns at the slow corner) was not shortened.
- One mutant survivor of the default draw has neither a test nor a proof:
  the inverted clock of unpack word 7's clock gate (no verdict in 1500 s).
  The main reset synchronizer's first stage stuck at 1 (`--seed 2`) has a
  written argument but no proof.  Both are described in
  tests/formal/mutants.rst, and both draws pass their bars.

Stages of the flow are kept across a fresh checkout when the content of their
inputs is unchanged (`scripts/restamp.sh`); any change of content makes the
flow rerun by date.

## Using the repository

You need the installed tools of the machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit
in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the sources (lock, design, bench, coverage, mutants), the four-state reset simulation, the ROW_BITS = 512 bench, the model's self-checks, the flow through placement with its gates, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each from the stage whose inputs changed; `make route` ends with the repair stage of the routed database in two passes (`flow/route_repair.tcl`) |
| `make signoff` | builds the GDS, runs `signoff run signoff/brno_ist.toml --record` and the project's own checks of the final database (outside CI) |
| `make check-final`, `make clock-tree`, `make scan-sim`, `make xsim`, `make xsim-netlist` | the project's own checks, each on the final database by default |
| `make congestion-map` | draws doc/congestion.png from a global route of the clock tree database |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make paths` | the worst paths of the placed database |
| `python3 scripts/path_list.py FOLDER/timing/func/slow_1p08V_125C/sta.tsv` | WNS, TNS and the worst endpoints of a sign-off run |
| `make picture` | draws doc/layout.png |
| `make eco`, `make eco-check`, `make eco-signoff` | the 138 MHz revision by ECO rounds from the base's final database, its frozen-layout and budget check, and its sign-off |
| `make handoff` | the views of each revision (GDS, LEF, netlist, SPEF and Liberty at three corners, SDC of both modes) with a manifest in runs/ |
| `make correlate` | the flow's slack against sign-off's at sign-off's worst 20 setup and hold endpoints |
| `make prove-mutants` | the proofs that five mutants can't be seen at the ports (tests/formal/mutants.rst) |
| `python3 model/make_cases.py` | writes the reference cases in tests/cases |

The block is one flat level, so its timing is already flat: there is no
hierarchy to time across.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| eco/ | the ECO rounds of the 138 MHz revision |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench |
| model/ | the Python reference model and its case generator |
| tests/ | reference cases and the project's own test inputs and scripts |
| flow/ | ORFS configuration, hook scripts, constraints, pin order |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration and locked limits |
| runs/ | run table and run records |
