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

The picture shows the base's final database of run 30 (commit 68a0966):
the column of twelve data macros on the west edge with its six pin channels,
the two check macros at the ends of the east region and the TopMetal1
straps.  `doc/spares.png` shows the 32 spare groups of the same database.
`doc/congestion.png` is the global route usage of release 1.0's clock tree
database (release run 23, `make congestion-map`; the macros read as full).

## Current build: the refused-start repair

The design on main refuses a CTRL.START performed in the cycle in which a
run ends, as *Brno-IST interface*, "Requests that meet", asks.  Release 1.0
(commit 992bb0f, tag `v1.0`) and the first build of release 1.1 (run 26 of
commit 929481c) accept such a start and begin a new run: their register file
registered the decoded START and the sequencer checked it against busy one
cycle later, when the ending run had already gone idle.  The register file
now registers busy together with the request (commit 2e978f8).  Every
accepted start keeps its timing.  The refuse run of the bench and the
ROW_BITS 512 run sweep a W1C of DONE and a START with the same AXI timing
over the end of a pass, a signature fault, a quiesce timeout and a capture
timeout, and fail on the old RTL at 3 edges before the end.

The change is in the RTL, so both revisions were built again from synthesis
(runs 28 to 30, `runs/28_refused_start.rst`), not by a metal-only change.
The ECO round script names no cell and planned itself again on the new
base; no round script or patch of an earlier base is left unused.  The
builds needed three changes of the flow:

- A clock gate over 80 um from the nearest other cell on its clock net gets
  an sg13g2_buf_8 as its first delay step, and global routing puts an
  sg13g2_buf_8 in front of a far clock gate or register input that jumpers
  and sizing leave breaking the antenna rules (run 28 had stopped on two
  clock-net diodes).
- The routed repair and the ECO round pick the port budgets' reference
  registers on the extracted routed wires, as sign-off does (run 28's base
  missed hold by 0.013 ns at chain_so ports that the repair had read at
  +0.08 ns).
- The axi_clk tree aims 0.13 ns after clk's estimated mean, since clk's mean
  moves 0.12 to 0.15 ns later on the routed wires (run 29's axi_clk mean
  stood 0.174 ns early against the 0.15 ns band).

Run 30 is `make release` with `RELEASE_SIGNOFF=--record` on a fresh clone
of commit 68a0966, beside the project, with an empty build folder and an
empty HOME.

| Target | Specification | Base, 7.52 ns | ECO revision, 7.25 ns |
|---|---|---|---|
| Sign-off verdict (`signoff run --record`) | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks |
| Setup, slow corner | 0 | +0.327 ns | +0.124 ns |
| Hold, every corner and mode | 0 | +0.042 ns | +0.042 ns |
| Setup at 7.25 ns | 0 after the rounds | +0.055 ns on the round's extraction (ECO start) | +0.124 ns |
| Clock tree on sign-off's SPEF | lead 0.90 to 1.30 ns, axi_clk within 0.15 ns, no diode | lead 0.918 to 1.097 ns, axi_clk +0.023 ns, 0 diodes | the same tree: passed |
| Full save / restore at L = 768 | at most 784 cycles | 771 / 775 | 771 / 775 |
| Cells | about 31,000 (at most 62,000) | 35,017 synthesized, 39,291 instances by the ECO counting rule (480 spares and 192 spare ties among them), 793,854 um2 | 5 resized, 5 of 39,291 (budget 1,178) |
| Static IR drop | 2% per rail | 0.26% (VSS), 0.18% (VDD) | 0.27% (VSS), 0.18% (VDD) |
| Power (workload) | | 65.1 mW | 67.5 mW |
| Equivalence | proved | netlist against the RTL and the synthesized netlist passed | equiv and frozen passed against the base |
| Hand-off views | built and read back | passed (manifests in `runs/`) | passed |
| Project's own checks | pass | check-final, clock-tree, scan-sim, spares, xsim, xsim-netlist, prove-mutants passed | check-final, clock-tree, scan-sim, spares, xsim, xsim-netlist and `make eco-check` passed; prove-mutants FAILED on a time-out (see Status) |

Every figure of the table comes from run 30 of commit 68a0966: the sign-off
reports of both revisions, the ECO round's log, `make eco-check` and the
own checks of `scripts/release.sh` (`runs/28_refused_start.rst`, rows 30 of
`runs/runs.csv`, the last row of `runs/eco_rounds.csv`; `runs/signoff.csv`
holds these figures).  Run 30 is not a release run: it ran without the
release bars.

## Release 1.0

**Release 1.0 is commit 992bb0f**, built and signed off by release run 23.
It accepts a CTRL.START performed in the cycle in which a run ends, which the
current build repairs (above).  Release run 23 was
one `make release` on a fresh clone of that commit, beside the project, with
an empty build folder and an empty HOME (2 h 19 min, record in
`runs/23_release.rst`).  Both revisions passed the sign-off command at the
release bars with the locked limits compared, and every check of the
project's own passed; the run's last step, the comparison of the new
hand-off manifests with the ones committed before (from run 21), failed,
because the rebuild did not repeat run 21 bit for bit; the release's
manifests are those of `runs/` at the tag.  The tag `v1.0` marks the commit that records
the release; it differs from 992bb0f only in the README, `doc/` and `runs/`.

| Target | Specification | Base, 7.52 ns | ECO revision, 7.25 ns |
|---|---|---|---|
| Sign-off verdict (`signoff run --release`) | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks |
| Setup, slow corner | 0 | +0.207 ns | +0.129 ns |
| Hold, every corner and mode | 0 | +0.039 ns | +0.039 ns |
| Slew, capacitance, fanout | Liberty's limits | met at sign-off and in the own clock-tree check | same |
| Setup at 7.25 ns | 0 after the rounds | -0.063 ns, 1 endpoint (ECO start) | +0.129 ns |
| Full save / restore at L = 768 | at most 784 cycles | 771 / 775 | 771 / 775 |
| Restore read to chain_si pin | at most 5 cycles | 5 | 5 |
| Cells | about 31,000 (at most 62,000) | 34,970 synthesized, 38,710 instances by the ECO counting rule, 785,940 um2 | 7 resized and 1 antenna diode added, 8 of 38,710 (0.02%, budget 3%) |
| Static IR drop | 2% per rail | 0.21% (VSS), 0.16% (VDD) | 0.22% (VSS), 0.17% (VDD) |
| DRC, LVS | clean | clean; the kit's extra rules clean in a separate `--only drc` run on the same GDS; density not checked | same |
| Power (workload) | | 65.2 mW | 67.7 mW |
| Die | 4:3, 1,732.5 x 2,310 um | met | frozen |
| Equivalence | proved | passed | passed against the base's netlist |
| Frozen against the base | logic, pins, outline, tree | | passed; own check (`make eco-check`: macros, grid, budget) passed |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines, 100% branches; 29 of 30, 19 of 20 | passed in its own run |
| Project's own checks after sign-off | pass | check-final, clock-tree, scan-sim, xsim, xsim-netlist, prove-mutants passed | the same, all passed |
| Hand-off views | built and read back | passed | passed |

Every figure of the table comes from release run 23 of commit 992bb0f:
the sign-off reports of both revisions, the ECO round's log and
`make eco-check`, and `scripts/clock_cost.tcl` for the 7.25 ns figure of the
base (`runs/23_release.rst`, rows 23 of `runs/runs.csv`, the last row of
`runs/eco_rounds.csv`, row 1 of commit 992bb0f).  The release's record
check compared them with run 21's figures, which `runs/signoff.csv` then
held; it now holds run 26's, the first build of release 1.1.

## Release 1.1, first build

Release 1.1 was to keep release 1.0's function, pins, outline, macro
placement, clocks and targets, and change the base layers.  No file of rtl/
changed, so it has release 1.0's refused-start defect; it was not released,
and the current build carries its base layers on with the repaired RTL.
What changed from 1.0:

- Spare cells: 480 spares in 32 groups of 15 (two reset scan flops, XOR,
  XNOR, multiplexers, NAND, NOR, AOI, OAI, an inverter and a buffer) with
  192 ties of their own, on a 4 x 8 grid over the east region, none in the
  channels, tied, open, FIRM, do-not-touch and outside the chains
  (*Brno-IST specification*, "Spare cells"; picture `doc/spares.png`).
- Clock tree: the trunks route on Metal4 and Metal5 and the tree stage
  estimates them there, a buffer drives each clock pin's 1 mm wire, and no
  clock net may carry an antenna diode (the flow and the own clock-tree check
  fail on one).
- Routed repair: a changed net is timed on a scaled estimate, and the second
  repair stage judges itself on extracted routed wires after its incremental
  route (0.15 ns setup, 0.02 ns hold) and stops the build where it can't.
- A repeatable build: every list of design objects is ordered by name, and
  the hand-off GDS and SPEF carry a fixed date.

The first build of release 1.1 is run 26 (`runs/26_first_build.rst`):
`make release` with `RELEASE_SIGNOFF=--record` on a fresh clone of commit
929481c, beside the project, with an empty build folder and an empty HOME.
Run 27 built the same commit in a second clone at the same time.

| Target | Specification | Base, 7.52 ns | ECO revision, 7.25 ns |
|---|---|---|---|
| Sign-off verdict (`signoff run --record`) | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks |
| Setup, slow corner | 0 | +0.217 ns | +0.151 ns |
| Hold, every corner and mode | 0 | +0.051 ns | +0.051 ns |
| Setup at 7.25 ns | 0 after the rounds | -0.053 ns, 1 endpoint (ECO start) | +0.151 ns |
| Clock tree on sign-off's SPEF | lead 0.90 to 1.30 ns, axi_clk within 0.15 ns, no diode | lead 0.923 to 1.282 ns, axi_clk -0.095 ns, 0 diodes | passed |
| Cells | about 31,000 (at most 62,000) | 34,970 synthesized, 39,310 instances by the ECO counting rule (480 spares and 192 spare ties among them), 795,424 um2 | 5 resized, 5 of 39,310 (budget 1,179) |
| Utilization of 1,732.5 x 2,310 um | | 52.27% | 52.27% |
| Static IR drop | 2% per rail | 0.28% | 0.29% |
| Power (workload) | | 64.7 mW | 67.1 mW |
| Equivalence, frozen | proved, frozen | passed with the spares | equiv and frozen passed |
| Project's own checks | pass | all passed | all passed |

Every figure of the table comes from run 26 of commit 929481c.

## Status

Release 1.0 (commit 992bb0f, tag `v1.0`) stands as the last release, with
the refused-start defect.  Main holds the repaired RTL, built and signed off
at both clocks in run 30 (commit 68a0966), with the figures above.  No
release run or tag has been made of it.

Closed in the current build:

- A CTRL.START performed in the cycle in which a run ends is refused as
  busy, and leaves DONE, PASS, FAULT_CAUSE and `fault` of the ended run as
  they are.  The bench's sweep fails on the RTL before the repair and passes
  after it (commit 2e978f8); sign-off's bench, coverage, mutants, gatesim,
  equiv and rtl checks passed in run 30.  `make prove-mutants` passed with
  the miters that register busy as the register file does.
- *Brno-IST interface* states the edge S of a START write, the fall of
  capture_req at A+1, the value a read returns, when FAULT_CAUSE is written,
  the latch edges of SAVED_CRC and RESTORED_CRC, the edges of STATUS.PHASE
  and the order of accesses in terms of the port (commit cdaca07); the
  edges were read off a traced simulation of the p0, signature and ecc
  runs.  Its cycle ties no longer claim that the RTL asserts all of them.
- The flow's three changes above, each found on a build that stopped or
  failed (runs 28 and 29).

Also closed, from earlier: the specification and interface (doc/), the
review table, the reference model, the RTL with all 14 macros, the
testbench (100% line and branch coverage, both mutant draws passing, every
survivor proved unseen by `make prove-mutants`), the constraints of both
modes, scan in 16 chains, floorplan, pins, grid, shared tie cells, spare
cells, routing, the ECO round stage with its sign-off variant, the hand-off
views (`make handoff`) and the integration notes (doc/integration.rst),
which still give release 1.0's figures except for the spare cells.

What is open:

- Run 30's own checks of the ECO revision failed in one place:
  `make prove-mutants`, which reads only the sources, got no verdict within
  30 min on its bad input `tests/cases/formal_unpack_gate_last_slice.json`
  (abc pdr on the restore miter), which gave its counterexample in about a
  minute in the base's checks of the same run.  The cause of the time-out
  was not found.
- A release run of the repaired design (`make release` with the release
  bars on a fresh clone of the commit that holds run 30's manifests), and a
  tag for it.  Run 30 recorded its figures with `--record`, so the release
  run's record check compares with them.
- The clock tree balances axi_clk against clk with an aim that compensates
  the routed shift of clk's mean, measured on three builds; the tree stage
  still estimates clk's leaf nets on the trunk layers.  A change to the tree
  moves the shift.
- The reference register of the port budgets is the one register nearest
  the mean, so hold at the chain_so and dft_scan_in ports moves with the
  choice; the flow now picks it on the same wires as sign-off, but the shift
  mode, whose test_clk reference differs, is not timed by the flow.
- Review findings left open: test_clk's nets are signal nets to the flow's
  diode rule (the own check covers them in the shift mode), the guard
  buffer and the buffered delay step are not trimmed again after routing,
  and the ECO rounds do not read the clock layer rule (P6 to P8).
- The clock tree costs many of the worst paths at 7.25 ns more than 0.1 ns
  of derate on paths whose clocks part at the root buffer
  (`scripts/clock_cost.tcl`).
- Density was never checked, and the block holds no metal fill (the chip's).
  Without `--release` the sign-off command also runs the kit's extra DRC
  rules.
- Run 27 did not reach a sign-off verdict of its own (memory, with four
  sign-off runs at once).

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
| `make ci` | the test command: sign-off checks of the sources (lock, design, bench, coverage, mutants), the four-state reset simulation, the ROW_BITS = 512 bench, the model's self-checks, the flow through placement with its gates, `signoff run --early` on the placed database, the floorplan check and the spare check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each from the stage whose inputs changed; `make route` ends with the repair stage of the routed database (`flow/route_repair.tcl`), which stops the build when its routed, extracted slack misses 0.15 ns of setup or 0.02 ns of hold |
| `make signoff` | builds the GDS, runs `signoff run signoff/brno_ist.toml --record` and the project's own checks of the final database (outside CI) |
| `make check-final`, `make clock-tree`, `make scan-sim`, `make xsim`, `make xsim-netlist` | the project's own checks, each on the final database by default |
| `make congestion-map` | draws doc/congestion.png from a global route of the clock tree database |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make spares`, `make spares-picture` | lists the spare cells by group, kind and region and checks their places, ties and flags (final database by default, `SPARES_DB=` for another), and draws them to doc/spares.png |
| `make paths` | the worst paths of the placed database |
| `python3 scripts/path_list.py FOLDER/timing/func/slow_1p08V_125C/sta.tsv` | WNS, TNS and the worst endpoints of a sign-off run |
| `make picture` | draws doc/layout.png |
| `make eco`, `make eco-check`, `make eco-signoff` | the 138 MHz revision by ECO rounds from the base's final database, its frozen-layout and budget check, and its sign-off |
| `make release` | the release run: the base, then both revisions' sign-off at the release bars side by side, the own checks, the hand-off views and a comparison of their manifests with runs/ (`scripts/release.sh`, summary in build/release/summary.tsv); `RELEASE_SIGNOFF=--record` records the figures instead of applying the release bars, for the first build of new base layers |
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
