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

The picture shows the routed database of run 12 at the 52% outline: the
column of twelve data macros on the west edge with its six pin channels, the
two check macros at the ends of the east region, the TopMetal1 straps and the
Metal5 wires that carry each channel's data east.  `doc/congestion.png` is
the global route usage of the same run.

## Status

The design is not signed off.  The whole `signoff run signoff/brno_ist.toml`
of the routed base (commit 6e15f2f, run 12, with the IR feed points of the
commit that records it) passed 24 checks, lvs and ir among them, and left
drc, slack and electrical failing.  Each failing item stands in
`signoff/pending` with its figure, so the verdict that the next run gives is
SIGNOFF OPEN; the run itself printed SIGNOFF FAIL only because two pending
rows of an earlier run had nothing left under them.  The block is one flat
level, so its timing is already flat and no level above it is timed here.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at 7.52 ns, slow corner | 0 | -0.378 ns, 4 endpoints, all from axi_clk registers | signoff, run 12 |
| Hold, every corner | 0 | -0.056 ns worst (fast), 4 to 32 endpoints | signoff, run 12 |
| Setup at 7.25 ns, routed base | 0 after the ECO | -0.648 ns, 13 endpoints, -2.475 ns in all | signoff slack at 7.25 ns, run 12 |
| Full save at L = 768 | at most 784 cycles | 771 | signoff bench, run 12 |
| Full restore at L = 768 | at most 784 cycles | 775 | signoff bench, run 12 |
| Restore read to chain_si pin | at most 5 cycles | 5 | signoff bench, run 12 |
| Cells | about 31,000 (at most 62,000) | 33,978 synthesized; 43,928 standard cells in the final database | signoff size, run 12 |
| Utilization | 52% on the final database | 52.5% (805,274 um2 of cells, 1,259,870 um2 of macros) | run 12 |
| Outline | 4:3, long edge east | 1,732.5 x 2,310 um die | flow/config.mk, run 12 |
| Global route overflow | 0 | 0 | run 12 |
| Detailed route violations | 0 | 0 after antenna repair | run 12 |
| Macro clock lead | about 1.1 ns at the slow corner | 1.17 to 1.33 ns | clock-tree, run 12 |
| axi_clk tree against clk | balanced | 0.57 ns late | clock-tree, run 12 |
| Power (workload) | | 63.7 mW | signoff power, run 12 |
| Static IR drop | 2% per rail | VDD 0.15%, VSS 0.26% | signoff ir, run 12 (drop maps in runs/) |
| LVS | clean | clean (macros as black boxes) | signoff lvs, run 12 |
| DRC | clean | 460 markers of NW.b1 on the top row | signoff drc, run 12 |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage, run 12 |

The figures come from the whole sign-off run of commit 6e15f2f, recorded in
`runs/signoff.csv`, and from the run records `runs/11_clock_tree.rst` and
`runs/12_routed_base.rst`.  The clock figures are from `make clock-tree` on
the final database with placement parasitics.

The RTL is frozen at commit 6e15f2f, at the 52% outline that run 12 measured;
an RTL change from here needs a reason from a report, a review or a failing
test.  The rebuild at that outline is run 12 itself.

What is closed: the specification and interface (doc/), the review table, the
reference model, the RTL of every unit with all 14 macros, the testbench (11
runs, 100% line and branch coverage, the mutant check passing), the
constraints of both modes, scan in 16 chains, the floorplan, pins, grid,
placement, the clock tree with the macro lead, global and detailed routing
with no overflow and no violation, and these project checks, which
`make signoff` runs after the sign-off command: `check-final` (floorplan,
pins, layers, grid, routed layers, lead), `clock-tree`, `scan-sim` (all 16
chains of the final netlist, passed), `xsim` and `xsim-netlist` (no control
output unknown after reset, passed).  Each was seen to fail on a case in
tests/cases.

What is open, each in `signoff/pending` or listed here:

- The AXI clock tree is 0.57 ns late: its first delay cell drives the net to
  the tree root, which gives the setup misses.  The fix is to put the delay
  cells at the root, behind a strong buffer.
- Hold misses of up to 0.056 ns, 12 macro A_DIN pins over their transition
  limit and one A_DOUT pin over 64 fF, because repair after global routing
  is skipped; the routed database's ECO is to take them.
- DRC: 460 markers of NW.b1 (PWell width between NWell regions) along the
  core's top row, at x about 1,340 to 1,360 um, not yet traced.
- `make clock-tree` fails on the lead (two macros 0.026 ns over the band), on
  about 80 port registers up to 0.16 ns early against 0.15 ns, and on the
  axi_clk balance.  The shift and fast-corner figures are in run 12.
- The ECO and the 138 MHz revision; at 7.25 ns the routed base misses setup
  by 0.648 ns on 13 endpoints, led by the same AXI paths.
- The mutant check's `--seed 2` draw catches 25 of 30, one short of its bar
  (survivors listed in earlier records as equivalent or legal).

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each from the stage whose inputs changed; `make route` ends with the repair stage of the routed database (`flow/route_repair.tcl`) |
| `make signoff` | builds the GDS, runs `signoff run signoff/brno_ist.toml --record` and the project's own checks of the final database (outside CI) |
| `make check-final`, `make clock-tree`, `make scan-sim`, `make xsim`, `make xsim-netlist` | the project's own checks, each on the final database by default |
| `make congestion-map` | draws doc/congestion.png from a global route of the clock tree database |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make paths` | the worst paths of the placed database |
| `make picture` | draws doc/layout.png |
| `python3 model/make_cases.py` | writes the reference cases in tests/cases |

The block is one flat level, so its timing is already flat: there is no
hierarchy to time across.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench |
| model/ | the Python reference model and its case generator |
| tests/ | reference cases and the project's own test inputs and scripts |
| flow/ | ORFS configuration, hook scripts, constraints, pin order |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration and locked limits |
| runs/ | run table and run records |
