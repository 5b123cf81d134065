Base from a clean checkout, and ECO round 1
===========================================

Run 17 is one ``make signoff`` on a fresh clone of commit c2b189d with an
empty build folder and an empty HOME, at 8 threads.  It carries the
registered request address, the two-step register read, the shared tie
cells, the gated-branch balance, the fences dropped at global routing and
the repair stage that routes only its touched nets (run 16).  The run took
143 min: 71 min of flow, then the sign-off command.  The command reported
SIGNOFF FAIL, so ``make`` stopped before the project's own checks
(check-final, clock-tree, scan-sim, xsim, xsim-netlist, prove-mutants);
none of them was run on this database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and floorplan
     - 2 min 10 s
     - 33,978 cells without ABC's buffers
   * - Placement
     - 10 min 15 s
     - 6,971 tie cells shared down to 1,105
   * - Clock tree with repair
     - 12 min 39 s
     - lead 1.08 to 1.18 ns; gated branches within 0.055 ns after the split
   * - Global and detailed route
     - 19 min 28 s
     - no overflow, 0 violations
   * - Repair stage
     - 21 min 21 s
     - 263 cells touched, 571 nets routed again, 0 violations, 95 diodes
   * - Final report and GDS
     - 4 min 41 s
     -
   * - Sign-off command (-j 8)
     - 71 min
     - 26 passed, slack and electrical failed

Sign-off
--------

Passed: design, size, structure, antenna, parasitics, corners, grid, equiv,
crossings, exceptions, clocks, constrained, sdc, routing, placement, bench,
macros, gatesim, coverage, power (64.4 mW), mutants, rtl, ir (0.26%, 3.1 mV),
lvs, drc (3 of 3) and goals.  The final database has 37,346 instances and
762,754 um2 of cells, 51.4% of the core with the macros.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.18226 ns, u_sequencer.slice_bank[1]/Q to
        u_memory.g_check[1].write_data[4]/D; 4 of 11832 endpoints miss, by 0.336 ns in all
   fail hold/func/fast_1p32V_m40C: -0.047066 ns, u_memory.g_data[11].read_register[30]/Q to
        u_memory.g_channel[5].write_copy/SCD
   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_memory.g_data[8].u_sram.u_macro/A_DIN[29] 1.073 ns
   fail capacitance/func/slow_1p08V_125C: u_memory.g_check[0].u_sram.u_macro/A_DOUT[8] 70.22 fF

The read path, the reset recovery and the AXI path of runs 14 and 15 no
longer appear.  The repair stage had met every path on its own extraction
(setup +0.051 ns, hold +0.080 ns) and read -0.190 and -0.035 ns on the
extraction of its routed result.  Its log gives the cause:

.. code-block:: text

   repair_design -verbose -cap_margin 20 -slew_margin 20 -match_cell_footprint
   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The resizer timed every net that it changed on wire load models, since the
session held only the extracted SPEF.  One of its buffers (sg13g2_buf_1,
``wire19599``) went 760 um from the A_DIN[29] pin that it drives, which
gave the 1.07 ns transition once routed.  The stage now estimates the
placed length first and reads the SPEF over it, and runs twice
(``5_4_repair.odb`` and ``5_5_repair.odb``), so that a second pass repairs
what the first route left.  A second pass on a copy of run 17's
``5_4_repair.odb`` touched 35 cells and 93 nets, met hold (+0.081 ns) and
left setup at -0.157 ns on the flow's extraction, so the slice_bank path
needs more than the stage's footprint-matched sizing.  Neither the two-pass
stage nor that copy went through sign-off.

7.25 ns and ECO round 1
-----------------------

The flow read the base at -0.460 ns in setup at 7.25 ns (95 endpoints).
``make eco`` ran ``eco/round_1.tcl`` on run 17's database: it resized 34
cells and added 6 (40 of the 1,120 that 3% of 37,346 allows), read
+0.048 ns before routing, routed 223 nets with 0 violations and wrote the
revision's GDS.  ``make eco-check`` passed: macros and the 41,339 grid
shapes unchanged.  The whole sign-off of the eco variant (-j 4, 79 min)
passed 27 checks, frozen and equiv among them, and failed setup at
7.25 ns (-0.217 ns, 2 endpoints, the same slice_bank path) and the base's
electrical misses.  The round started from a base that is not signed off,
so it is a trial of the round machinery, not the revision.
