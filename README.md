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

The picture shows the final database of run 21 (commit 2da6d14): the column
of twelve data macros on the west edge with its six pin channels, the two
check macros at the ends of the east region and the TopMetal1 straps.
`doc/congestion.png` is the global route usage of run 21's clock tree
database (`make congestion-map`, no overflow; the macros read as full).

## Status

The base revision at 7.52 ns is signed off: run 21, one `make signoff` on
a clean clone of commit 2da6d14 with an empty build folder and an empty
HOME, ended in SIGNOFF PASS with `signoff/pending` empty (flow 77 min,
sign-off command 54 min).  **Netlist freeze**: the base's netlist is frozen
at commit 2da6d14 (RTL, constraints and flow of run 21).  The 138 MHz
revision is ECO round 1 on run 21's routed database (`eco/round_1.tcl` of
commit 1fc2efe): five buffers resized, nothing else touched.
It is signed off too: `make eco-signoff` in the same checkout ended in
SIGNOFF PASS of the eco variant of the sign-off configuration, which
holds 7.25 ns and 14.5 ns and compares the revision with the base
(`[frozen]`).

| Target | Specification | Base, 7.52 ns (run 21) | ECO revision, 7.25 ns (round 1 on run 21) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks |
| Setup, slow corner | 0 | +0.206 ns | +0.163 ns |
| Hold, every corner and mode | 0 | +0.023 ns | +0.023 ns |
| Slew, capacitance, fanout | Liberty's limits | met at sign-off; one clock net over the fanout limit in the own check (below) | same |
| Setup at 7.25 ns | 0 after the rounds | -0.064 ns, 1 endpoint (ECO start) | +0.163 ns |
| Full save / restore at L = 768 | at most 784 cycles | 771 / 775 | 771 / 775 |
| Restore read to chain_si pin | at most 5 cycles | 5 | 5 |
| Cells | about 31,000 (at most 62,000) | 34,970 synthesized (28,280 in sign-off's count), 787,811 um2 | 5 resized of 38,867 (0.013%, budget 3%) |
| Static IR drop | 2% per rail | 0.26% (VSS), 0.15% (VDD) | 0.27% (VSS), 0.15% (VDD) |
| DRC, LVS | clean | clean | clean |
| Power (workload) | | 65.5 mW | 68.0 mW |
| Die | 4:3, 1,732.5 x 2,310 um | met | frozen |
| Equivalence | proved | passed | passed against the base's netlist |
| Frozen against the base | logic, pins, outline, tree | | passed; own check (`make eco-check`: macros, grid, budget) passed |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% / 100%; passed | 100% / 100%; passed |
| Project's own checks after sign-off | pass | scan-sim, xsim, xsim-netlist passed; check-final and clock-tree failed (one clock net fanout); prove-mutants no verdict in 30 min on one bad input | the same as the base's |

The base figures come from `runs/21_repair_margins.rst` and `runs/signoff.csv`
(rows `brno_ist`), the revision's from `runs/22_eco_round_1.rst`,
`runs/eco_rounds.csv` and `runs/signoff.csv` (rows `brno_ist_eco`).  Both
are from the checkout of run 21 (the revision's round script is commit
1fc2efe's).

What is closed: the specification and interface (doc/), the review table,
the reference model, the RTL with all 14 macros, the testbench (16 runs,
100% line and branch coverage, both mutant draws passing, every survivor of
both draws proved unseen by `make prove-mutants`, one step of the reset
synchronizer's proof argued from the RTL), the constraints of both modes,
scan in 16 chains, floorplan, pins, grid, shared tie cells, the clock tree
with the macro lead (1.09 to 1.18 ns) and balanced gated branches, routing,
the repair stage that routes only the nets it touched (two passes with
0.3 and 0.2 ns of setup margin, and sizing of macro input drivers), the
flow's extraction scaled to sign-off's (`make correlate`: within 6 ps in
setup and 17 ps in hold on run 21), the base's sign-off and netlist freeze,
the ECO round stage with its sign-off variant, its count of touched cells
and its frozen-layout check, the hand-off views (`make handoff`) and the
integration notes (doc/integration.rst).

What is open:

- The project's own clock-tree check fails on run 21: the tree builder's
  delay net `delaynet_17_clk` drives 8 tree cells and, since global
  routing's antenna repair, 16 antenna diodes, 24 loads against the
  Liberty fanout limit of 8.  Sign-off's clocks and electrical checks
  passed.  The tree is frozen in the ECO, so the revision has the same net;
  the fix (no diodes on clock nets, or a split after antenna repair) needs
  a new base.
- The own check prove-mutants of run 21 (commit 2da6d14) had no verdict
  within 30 min on one bad input (unpack word 8's inverted gate clock).  With
  the proofs of commit 2015987, `make prove-mutants` passed in 12 min on a
  clean clone, that bad input ending in a counterexample in 157 s.
- The release run and release 1.0 are not made.  `make release`
  (`scripts/release.sh`) builds the base, signs off both revisions at the
  release bars side by side, runs the own checks and the hand-off views and
  compares the manifests; it has run only with a stand-in for make, which
  showed that a failed step fails the run.  `make signoff` alone builds and
  signs off only the base; the revision has `make eco-signoff`.  As a
  trial, not the release run, `signoff run --release` on the existing
  outputs of run 21 and ECO round 1 passed (29 and 30 checks, record
  within 2% of `runs/signoff.csv`); the lock was not compared there, since
  that checkout lay outside the project's folder.
- The own clock-tree check of runs 21 and ECO round 1 timed the tree on
  placement estimates.  It now reads sign-off's SPEF, and on run 21's
  routed wires it fails the axi_clk band too: the axi_clk registers are
  clocked 0.340 ns before the clk mean at the slow corner (band 0.15 ns),
  where the estimate read 0.051 ns.  The paths between the domains passed
  sign-off.  doc/integration.rst gives the insertion delays on sign-off's
  wires (clk mean 3.091 ns slow, 1.287 ns fast).
- The clock tree costs 43 of the worst 50 paths at 7.25 ns more than 0.1 ns
  on run 21 (`scripts/clock_cost.tcl`): up to 0.18 ns of skew, where the CRC
  partial-sum registers behind their gate arrive early, and about 0.23 ns
  of derate on paths whose clocks part at the root buffer.  The insertion
  delay (3.1 ns at the slow corner) was not shortened, since the revision
  met 7.25 ns by sizing.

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
| `make release` | the release run: the base, then both revisions' sign-off at the release bars side by side, the own checks, the hand-off views and a comparison of their manifests with runs/ (`scripts/release.sh`, summary in build/release/summary.tsv) |
| `make handoff` | the views of each revision (GDS, LEF, netlist, SPEF and Liberty at three corners, SDC of both modes) with a manifest in runs/ |
| `make correlate` | the flow's slack against sign-off's at sign-off's worst 20 setup and hold endpoints |
| `make prove-mutants` | the proofs that the mutant survivors can't be seen at the ports, and their bad inputs (tests/formal/mutants.rst) |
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
