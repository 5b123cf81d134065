Rows clear of the macros and the first routed repair
===================================================

Run 12 left four kinds of misses in sign-off: 460 NW.b1 markers on the row
above the north macros, an axi_clk tree 0.57 ns late, twelve macro A_DIN
slews over the limit and hold misses of up to 0.056 ns.  This run rebuilt the
base from the floorplan with the following changes (commits 68b7035 to
d630b3c), and ran the whole sign-off on it.

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix
   * - The macros' NWell reaches their outline and the row above the north
       macros stood 2.18 um off, which left 1.79 um of PWell (NW.b1 asks
       for 1.8 um)
     - ``flow/rows.tcl`` cuts every row 2.5 um clear of each macro
   * - The first AXI delay cell drove the whole net to the tree's root
     - a buf_16 beside each clock mux drives its tree, and the AXI delay
       cells stand between mux and buffer
   * - Nets that the channel split lengthened were never repaired again
     - a second ``repair_design`` after the split, and slew and
       capacitance margins of 20%
   * - About 80 port registers up to 0.16 ns early in run 12, 17 up to
       0.25 ns early in this placement, all at the chain ends next to the
       clock root
     - ``flow/port_clocks.tcl`` puts a buf_1 or a dlygate4sd1 in front of
       each port register more than 0.12 ns early
   * - Repair after global routing is skipped
     - a repair stage on the extracted routed database
       (``flow/route_repair.tcl``, run by ``make route``)

Two trials on run 12's database shaped the repair stage.  The router could
not read its own routed wires back: 87 nets stopped it with diagonal
segments (DRT-1010), and with 3,982 suspect nets cleared it stood at
439,000 violations by 30% of its first pass.  The stage therefore clears
every signal wire and routes again from the guides, which costs one full
detailed route (about 9 minutes at 8 threads).  The placer also kept repair
cells and diodes out of the channel fences: a hold buffer for a macro pin
went 594 um to the channel's mouth, and ``repair_antennas`` stopped on
DPL-0036.  The stage drops the fences first, after which no repair cell
moved more than 6.8 um and antenna repair ended with no violation.

The clock-tree check of the tree database (``make clock-tree``, placement
parasitics, functional mode) passed at both corners:

.. code-block:: text

   mode   corner parasitics clock         min    mean     max    skew            lead macro_slew  port_off  fanout result
   func   slow  estimated  clk         3.060   3.368   3.838   0.778    1.041..1.105     0.061     0.144       8 PASS
   func   slow  estimated  axi_clk     3.408   3.420   3.445   0.038               -         -     0.144       8 PASS
   func   fast  estimated  clk         1.521   1.689   1.989   0.468    0.521..0.579     0.027     0.113       8 PASS
   func   fast  estimated  axi_clk     1.685   1.697   1.711   0.026               -         -     0.113       8 PASS

Sign-off of the result
----------------------

The whole ``signoff run`` (57 min at 8 jobs) passed 25 checks, lvs and ir
among them, and gave SIGNOFF FAIL.  NW.b1 and the slew and capacitance
misses were gone, and their pending rows had nothing under them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Setup, slow corner
     - -0.378 ns, 4 endpoints
     - -0.179 ns, 4 endpoints
   * - Hold, fast corner
     - -0.056 ns, 31 endpoints
     - -0.044 ns, 40 endpoints
   * - NW.b1 markers
     - 460
     - 0
   * - Macro pins over the slew limit
     - 12
     - 0
   * - Minimum-area errors (M2.d, M3.d, M4.d)
     - 0
     - 36,310
   * - Utilization of the final database
     - 52.5%
     - 52.7%

Three new findings followed, each traced on this run's databases:

- The repair stage wrote its database after a last extraction, and
  extraction strips the router's patch shapes (61,149 in the routed
  database, 0 after ``extract_parasitics``).  Sign-off then read 36,310
  minimum-area errors.  The database is now written first.
- The four setup misses are the AXI request into the main domain's read
  data register.  The flow's nominal extraction read this path at +0.25 ns
  and sign-off at -0.18 ns.  With the wires scaled by 1.11, as sign-off
  reads its slow corner, the same database gave -0.15 ns.  The repair stage
  now scales its extraction by 1.11 at the slow corner and 0.89 at the
  fast one.
- Hold repaired to 0.05 ns read -0.02 ns after the new route in the flow,
  and -0.044 ns in sign-off.  The stage now keeps 0.08 ns.

One Metal2 spacing error (M2.b at 1,151.6, 660.1 um) was also reported.
Run 14 rebuilds the repair stage with these changes.
