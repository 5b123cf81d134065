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

The picture shows the routed database of run 14 at the 52% outline: the
column of twelve data macros on the west edge with its six pin channels, the
two check macros at the ends of the east region, the TopMetal1 straps and the
Metal5 wires that carry each channel's data east.  `doc/congestion.png` is
the global route usage of run 12, whose placement and route were alike.

## Status

The design is not signed off.  The whole `signoff run signoff/brno_ist.toml`
of the routed base (run 14, built from commit e4e6e67) passed 26 checks,
drc, lvs, routing, electrical, antenna and ir among them,
and left one item open: setup at the slow corner misses by 0.313 ns on four
endpoints of one AXI-to-main path.  That miss stands in `signoff/pending`
with its figure.  The run printed SIGNOFF FAIL only because the pending rows
of run 12 for hold, slew, capacitance and NW.b1 had nothing left under them;
they are removed, so the next run of this database reads SIGNOFF OPEN.  The
block is one flat level, so its timing is already flat and no level above
it is timed here.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at 7.52 ns, slow corner | 0 | -0.313 ns, 4 endpoints, u_axi.req_write to u_regs.ack_read_data | signoff, run 14 |
| Hold, every corner and mode | 0 | met, worst +0.058 ns | signoff, run 14 |
| Setup at 7.25 ns, routed base | 0 after the ECO | -0.583 ns, 12 endpoints, -2.386 ns in all | signoff slack at 7.25 ns, run 14 |
| Full save at L = 768 | at most 784 cycles | 771 | signoff bench, run 14 |
| Full restore at L = 768 | at most 784 cycles | 775 | signoff bench, run 14 |
| Restore read to chain_si pin | at most 5 cycles | 5 | signoff bench, run 14 |
| Cells | about 31,000 (at most 62,000) | 33,978 synthesized; 44,566 standard cells in the final database | signoff size, run 14 |
| Utilization | 52% on the final database | 52.8% (816,689 um2 of cells, 1,259,870 um2 of macros) | check-final, run 14 |
| Outline | 4:3, long edge east | 1,732.5 x 2,310 um die | flow/config.mk |
| Global route overflow | 0 | 0 | run 14 |
| Detailed route and routing rules | clean | 0 violations, signoff routing passed | run 14 |
| Slew, capacitance, fanout | Liberty's limits | met at every corner | signoff electrical, run 14 |
| Macro clock lead | about 1.1 ns at the slow corner | 1.04 to 1.11 ns | clock-tree, run 14 |
| axi_clk tree against clk | balanced | 0.05 ns after the clk mean | clock-tree, run 14 |
| Port registers | within 2% of the period of the mean | within 0.14 ns | clock-tree, run 14 |
| Power (workload) | | 64.4 mW | signoff power, run 14 |
| Static IR drop | 2% per rail | VDD 0.16%, VSS 0.30% | signoff ir, run 14 |
| LVS | clean | clean (macros as black boxes) | signoff lvs, run 14 |
| DRC | clean | 0 markers (density not checked by the run) | signoff drc, run 14 |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage, run 14 |

The figures come from the whole sign-off run of run 14, recorded in
`runs/signoff.csv`, and from the run records `runs/13_first_repair.rst` and
`runs/14_repaired_base.rst`.  The clock figures are from `make clock-tree`
on the final database with placement parasitics.

The RTL is frozen at commit 6e15f2f, at the 52% outline that run 12
measured; an RTL change from here needs a reason from a report, a review or
a failing test.  The rebuilds since then changed only the flow.

What is closed: the specification and interface (doc/), the review table,
the reference model, the RTL of every unit with all 14 macros, the testbench
(11 runs, 100% line and branch coverage, the mutant check passing), the
constraints of both modes, scan in 16 chains, the floorplan with its rows
clear of the macros, pins, grid, placement, the clock tree with the macro
lead, the balanced AXI tree and trimmed port registers, global and detailed
routing with no overflow and no violation, the repair stage of the routed
database (`flow/route_repair.tcl`), and these project checks, which
`make signoff` runs after the sign-off command: `check-final` (floorplan,
pins, layers, grid, routed layers, lead), `clock-tree`, `scan-sim` (all 16
chains of the final netlist), `xsim` and `xsim-netlist` (no control output
unknown after reset).  All of them passed on run 14, and each was seen to
fail on a case in tests/cases.

What is open, each in `signoff/pending` or listed here:

- Setup at 7.52 ns: the AXI write request fans out to the 32 bits of the
  main domain's read data register through a chain of sg13g2_buf_1 and a
  sg13g2_nand4_1 that drives 75 fF.  The routed repair met it at +0.069 ns
  on its own extraction, and the new route of every net lost it again
  (-0.313 ns in sign-off).  The next step is an ECO round on the routed
  database that repairs this path without routing every net again.
- The ECO and the 138 MHz revision; at 7.25 ns the routed base misses setup
  by 0.583 ns on 12 endpoints, led by the same AXI paths.
- The router can't read this kit's routed wires back (DRT-1010), so every
  repair routes all nets again from their guides, which moves slack by up
  to a few tenths of a nanosecond on long nets.
- The repair stage scales its extraction by 1.11 and 0.89 at the slow and
  fast corners to follow sign-off; the factors are the documented spread of
  the sign-off's corners, not measured against its own extraction.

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
