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

The picture shows the base's final database of release 1.0 (release run 23
of commit 992bb0f): the column of twelve data macros on the west edge with
its six pin channels, the two check macros at the ends of the east region
and the TopMetal1 straps.  `doc/congestion.png` is the global route usage
of the same run's clock tree database (`make congestion-map`; the flow's
global route had no overflow; the macros read as full).

## Release 1.0

**Release 1.0 is commit 992bb0f**, built and signed off by release run 23:
one `make release` on a fresh clone of that commit, beside the project, with
an empty build folder and an empty HOME (2 h 19 min, record in
`runs/23_release.rst`).  Both revisions passed the sign-off command at the
release bars with the locked limits compared, and every check of the
project's own passed; the run's last step, the comparison of the new
hand-off manifests with the ones committed before (from run 21), failed,
because the rebuild did not repeat run 21 bit for bit (see below); the release's
manifests are now the committed ones (`runs/handoff_base.manifest`,
`runs/handoff_eco.manifest`).  The tag `v1.0` marks the commit that records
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
`runs/eco_rounds.csv`).  `runs/signoff.csv`, which the sign-off command's
record check reads, still holds the figures of run 21 and ECO round 1 on
run 21 (`runs/21_repair_margins.rst`, `runs/22_eco_round_1.rst`); the
release's figures lie within its 2%.

## Status

Closed: both revisions and release 1.0.  The base revision at 7.52 ns was
first signed off by run 21, one `make signoff` on a clean clone of commit
2da6d14 (SIGNOFF PASS, `signoff/pending` empty).  **Netlist freeze**: the
base's netlist is frozen at commit 2da6d14 (RTL, constraints and flow); no
file of rtl/, flow/, the Makefile, design.json or signoff/ has changed
since.  The 138 MHz revision is ECO round 1 (`eco/round_1.tcl` of commit
1fc2efe, sizing only) on the base's routed database, signed off with the
eco variant of the sign-off configuration, which holds 7.25 ns and
14.5 ns and compares the revision with the base (`[frozen]`).

Also closed: the specification and interface (doc/), the review table,
the reference model, the RTL with all 14 macros, the testbench (16 runs,
100% line and branch coverage, both mutant draws passing, every survivor of
both draws proved unseen by `make prove-mutants`, one step of the reset
synchronizer's proof argued from the RTL), the constraints of both modes,
scan in 16 chains, floorplan, pins, grid, shared tie cells, the clock tree
with the macro lead (1.07 to 1.26 ns in the release) and balanced gated
branches, routing, the repair stage that routes only the nets it touched
(0.3 and then 0.2 ns of setup margin, then passes on the routed,
extracted wires until they hold 0.15 ns, and sizing of macro input
drivers), the flow's extraction scaled to sign-off's (`make correlate`:
within 6 ps in setup and 17 ps in hold on run 21), the ECO round stage with
its sign-off variant, its count of touched cells and its frozen-layout
check, the hand-off views (`make handoff`) and the integration notes
(doc/integration.rst), which give release 1.0's figures.

What is open:

- The flow does not repeat bit for bit.  The release run built the same
  sources as run 21 and came within the record's 2%, but its placement,
  tree and views differ: `flow/channels.tcl` adds the pin channels' cells to
  their fences in the order of `lsort -unique` on OpenDB handles (memory
  addresses), and the legalizer follows that order; `flow/tie_share.tcl`
  sorts tie cells the same way.  Synthesis and every log up to the
  placement resize were the same as run 21's.  Sorting by name would fix
  it; that changes the base after its freeze and was left to a later
  revision.  A rebuild of release 1.0 therefore gives other checksums than
  its manifests.
- The tree differs with it.  Run 21's tree failed the project's clock-tree
  check (delaynet_17_clk with 16 antenna diodes, 24 loads against the
  fanout limit of 8; axi_clk mean 0.340 ns before the clk mean); the
  release's tree passed it (fanout up to 8, axi_clk 0.102 ns after).
  Antenna repair at global routing can still put diodes on a clock net;
  nothing in the flow keeps them off.
- The clock tree costs 22 of the worst 50 paths of the release base at
  7.25 ns more than 0.1 ns (`scripts/clock_cost.tcl`, at most 0.292 ns):
  about 0.22 ns of derate on the 20 paths whose clocks part at the root
  buffer.  The insertion delay (2.85 ns at the slow corner) was not
  shortened, since the revision met 7.25 ns by sizing.
- At the release bars the sign-off command's DRC leaves out the kit's extra
  rules (over 10,000 cells).  They were run on the release's GDS of both
  revisions by `signoff run --only drc` (without `--release`, own --out)
  after the release run: drc passed, 3 of 3 items, 33 min each.  Density
  was never checked, and the block holds no metal fill (the chip's).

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
