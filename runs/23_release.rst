Run 23: the release run of release 1.0
======================================

``make release`` (``scripts/release.sh``) ran once, in one call, on a fresh
clone of commit 992bb0f with build/ an empty folder and an empty HOME, and
with only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in the environment.  The
clone lay beside the project, so the sign-off command compared the locked
limits (``lock`` passed in both runs).  Everything below comes from that
run's logs and outputs; nothing was reused from an earlier run.

Steps, times and verdicts
-------------------------

``build/release/summary.tsv`` of the run (times in UTC on 2026-12-25, eight
threads for the flow and for each sign-off run):

.. code-block:: text

   step          started   seconds  status  verdict
   base-flow     14:36:03  4213     0       -
   eco-build     15:46:16  943      0       -
   base-signoff  15:46:16  966      0       SIGNOFF PASS brno_ist
   eco-signoff   16:01:59  991      0       SIGNOFF PASS brno_ist_eco
   base-checks   16:18:30  865      0       -
   eco-check     16:32:55  8        0       -
   eco-checks    16:33:03  781      0       -
   handoff       16:46:04  557      0       -
   manifests     16:55:21  0        1       -

The run took 2 h 19 min and ended with ``release: FAILED``, because the last
step, a comparison of the new hand-off manifests with the committed ones,
found them different (see `Manifests`_).  Every build, sign-off and check
step passed:

- base-flow: ``make final`` of the base, synthesis to GDS (70 min).
- base-signoff: ``signoff run signoff/brno_ist.toml --release``:
  ``SIGNOFF PASS brno_ist: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``.
- eco-build and eco-signoff: ECO round 1 (``eco/round_1.tcl``) on this run's
  base database, then ``signoff run signoff/brno_ist_eco.toml --release``:
  ``SIGNOFF PASS brno_ist_eco: 31 passed; not applicable: rebuilt, levels,
  faults``.  frozen and equiv passed against this run's base.
- base-checks and eco-checks: the project's own checks of each final
  database (check-final, clock-tree on sign-off's SPEF in both modes at both
  corners, scan-sim, xsim, xsim-netlist, prove-mutants): all passed.
- eco-check: the revision's macros, power grid and instance budget: passed.
- handoff: both revisions' views written and read back: passed.

Not applicable or not run, as the sign-off command reported: no view is
listed under ``[[rebuilt]]``, no macro is a hardened block (levels), no
``[[fault]]`` is listed, and the base configuration freezes nothing.  At the
release bars the command's drc did not run the kit's extra rules (over
10,000 cells) and did not check density; the block holds no metal fill.
After the release run, ``signoff run signoff/<name>.toml --only drc`` without
``--release`` (each with its own --out, seven threads, side by side) ran the
extra rules on the same GDS of both revisions: ``PASS drc 3 of 3 items
passed`` in 2,009 s (base) and 2,004 s (ECO), density again not checked.

ECO round 1 in the release
--------------------------

The round reads the base's routed database of this run, so it repeated its
plan on a slightly different base (see `Against run 21 and ECO round 1`_):

.. code-block:: text

   eco: before round 1: setup slow WNS -0.063 ns TNS -0.063 ns, hold fast WNS 0.045 ns TNS 0.000 ns
   eco: after sizing pass 1, on the extracted wires: setup slow WNS 0.136 ns TNS 0.000 ns, hold fast WNS 0.045 ns TNS 0.000 ns
   eco: touched 7 cells (0 added, 0 removed, 7 resized, 0 moved, 0 rewired)
   incremental_route: 16 touched nets, 0 wires cleared
   incremental_route: 1 rounds of antenna repair

Six sg13g2_buf_1 became sg13g2_buf_2 (place15595, place15599, place16328,
place14707, place13847, place13817) and one sg13g2_nor3_1 became
sg13g2_nor3_2 (_49555_).  The incremental route's antenna repair added one
diode (ANTENNA_105), which ``make eco-check`` counts as added: 8 of 38,710
base instances touched, budget 1,161 (3%).  Sign-off's frozen check read 7
resized cells, 1 moved and 18 nets routed again, and found logic, ports,
pins, pin order, outline and clock tree unchanged.

Against run 21 and ECO round 1
------------------------------

The README's table came from run 21 (commit 2da6d14) and ECO round 1 on it
(round script of commit 1fc2efe).  No file of rtl/, flow/, the Makefile,
design.json or signoff/ changed between 2da6d14 and 992bb0f.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Release, base
     - ECO round 1 on run 21
     - Release, ECO revision
   * - Sign-off verdict
     - PASS, 28 checks (no --release)
     - PASS, 30 checks, --release
     - PASS, 29 checks (no --release)
     - PASS, 31 checks, --release
   * - Setup WNS, slow corner
     - +0.206 ns at 7.52 ns
     - +0.207 ns at 7.52 ns
     - +0.163 ns at 7.25 ns
     - +0.129 ns at 7.25 ns
   * - Hold WNS, every corner and mode
     - +0.023 ns
     - +0.039 ns
     - +0.023 ns
     - +0.039 ns
   * - Setup at 7.25 ns before the round
     - -0.064 ns, 1 endpoint
     - -0.063 ns, 1 endpoint (u_crc.partial[103])
     -
     -
   * - Cell area
     - 787,811 um2
     - 785,940 um2
     - 787,823 um2
     - 785,964 um2
   * - Static drop, VSS / VDD
     - 0.26% / 0.15%
     - 0.21% / 0.16%
     - 0.27% / 0.15%
     - 0.22% / 0.17%
   * - Power on the workload
     - 65.5 mW
     - 65.2 mW
     - 68.0 mW
     - 67.7 mW
   * - Cells touched by the ECO
     -
     -
     - 5 resized of 38,867
     - 7 resized, 1 diode added, of 38,710
   * - Own clock-tree check
     - failed (delaynet_17_clk, 24 loads)
     - passed (fanout up to 8)
     - failed (same net)
     - passed
   * - Own prove-mutants
     - no verdict in 1,800 s on one bad input (scripts of 2da6d14)
     - passed
     - the same as run 21
     - passed

The record check of both sign-off runs found every main figure within 2% of
``runs/signoff.csv`` (slacks within 2% of the period), which still holds run
21's and ECO round 1's rows.

The clock tree is not the same tree.  On sign-off's slow SPEF the clk
registers' mean arrival is 2.853 ns (run 21: 3.091 ns) and the axi_clk mean
lies 0.102 ns after it (run 21: 0.340 ns before it), and no tree net drives
more than 8 loads.  ``scripts/clock_cost.tcl`` at 7.25 ns on the release
base (sign-off's slow SPEF, worst 50 paths): 22 of 50 lose more than 0.1 ns
to the tree, the largest cost is 0.292 ns (run 21: 43 of 50, 0.411 ns), and
the 20 paths whose clocks part at the root buffer pay 0.213 to 0.219 ns of
derate.  On the revision 31 of its worst 50 part there, and the largest cost
is 0.294 ns.

Why the rebuild differs
-----------------------

Synthesis gave the same netlist as run 21's (the files differ only in the
source paths of their attributes).  The flow logs of run 21 and this run are
the same, apart from times and paths, up to the placement resize stage
(3_4); the detailed placement (3_5) legalized with a total displacement of
59,878.5 um against 59,876.9 um, and every later stage differs from there.
The databases differ from 2_3 on: the pin channel fences of
``flow/channels.tcl`` (the POST_TAPCELL hook) get their members in the order
of ``lsort -unique`` on OpenDB object handles, which are memory addresses.
Both databases' channel groups hold the same 5,634 cells, in a different
order (read from each 2_3 database with a small script here), and the
legalizer visits them in that order.  ``flow/tie_share.tcl`` sorts tie-cell
handles the same way before it picks the tie to keep among equally distant
ones.  So a rebuild repeats run 21 within the record's 2%, but not bit for
bit.  Sorting by instance name would make the flow repeat exactly; it was
not changed, because it would change the base after its netlist freeze and
after this release.

Manifests
---------

The hand-off manifests of this run replace the committed ones of run 21 and
ECO round 1.  Of the 13 files of each revision only the abstract
(``brno_ist.lef``) has the same SHA-256; the GDS, netlist, SPEF, timing
models and both SDCs differ, as the databases do.  The SDCs differ because
each port budget names the register at its clock's mean arrival as its
reference, and the tree differs.  The read-back of both revisions passed:
664 signal pins on their edges in the pin-order file's order, 11 VDD and 11
VSS straps, flat slack from the views +0.207 ns / +0.113 ns (base, 7.52 ns)
and +0.129 ns / +0.113 ns (ECO, 7.25 ns) at the slow corner, and the
timing models within 0.050 ns of the flat block without derates.

The layout picture (``doc/layout.png``, ``make picture`` of the base's final
database) and the congestion map (``doc/congestion.png``, ``make
congestion-map`` of the clock tree database) were drawn again from this run.
Its global route had no overflow.
