Repaired base with corner-scaled extraction
===========================================

Run 14 takes the clock tree and the first detailed route of run 13 and runs
the repair stage again with the three changes that run 13 called for: the
extraction is scaled by 1.11 at the slow corner and 0.89 at the fast corner,
setup and hold are repaired with margins of 0.05 and 0.08 ns, and the
database is written before any extraction can strip the router's patches.
The flow scripts are those of commit e4e6e67, which only drops the repair
stage's last report (the database is written before it).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - Placement
     - 15 min 9 s
     - floorplan and placement checks passed
   * - Clock tree with repair
     - 8 min 44 s
     - 17 port registers trimmed, 566 hold buffers
   * - Global and detailed route
     - 12 min
     - no overflow (28.62% of the tracks), 0 violations
   * - Repair stage
     - 25 min 1 s
     - 824 cells added, resized or moved; every net routed again, 0
       violations, 0 antenna violations after one round of diodes
   * - Final report and GDS
     - 5 min 29 s
     -

The repair stage began from these figures on the scaled extraction:

.. code-block:: text

   route_repair: before repair slow setup -0.123 ns, hold -0.081 ns
   route_repair: before repair fast setup 2.464 ns, hold -0.100 ns

Its repair found 4 setup and 395 hold endpoints, resized 2 gates and added
14 buffers for slew and capacitance and 388 hold buffers.

Final database
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells (without fill)
     - 44,566 cells, 816,689 um2
   * - Macros
     - 14, 1,259,870 um2
   * - Utilization of the core
     - 52.8% (check-final, window 51 to 53%)
   * - Clock buffers and inverters
     - 1,837
   * - Timing repair buffers
     - 8,018
   * - Antenna diodes
     - 152
   * - Patch shapes in the wires
     - 61,492

``make signoff-checks`` passed every project check on this database:
check-final, the clock tree in both modes at both corners (below), the scan
shift of all 16 chains of the final netlist (24,069 bits in 144 s) and the
four-state reset simulation of the RTL and of the final netlist.

.. code-block:: text

   mode   corner parasitics clock         min    mean     max    skew            lead macro_slew  port_off  fanout result
   func   slow  estimated  clk         3.064   3.373   3.843   0.778    1.041..1.105     0.061     0.143       8 PASS
   func   slow  estimated  axi_clk     3.412   3.424   3.450   0.038               -         -     0.143       8 PASS
   func   fast  estimated  clk         1.522   1.691   1.992   0.470    0.521..0.579     0.027     0.114       8 PASS
   func   fast  estimated  axi_clk     1.688   1.700   1.713   0.026               -         -     0.114       8 PASS
   shift  slow  estimated  test_clk    3.792   4.101   4.570   0.778    1.042..1.106     0.061     0.144       8 PASS
   shift  fast  estimated  test_clk    1.790   1.959   2.260   0.470    0.521..0.579     0.027     0.114       8 PASS

Sign-off
--------

The whole ``signoff run`` (57 min at 8 jobs) passed 26 checks, drc, lvs,
routing, electrical, antenna, ir and clocks among them.  Its only failing
item is setup at the slow corner; it printed SIGNOFF FAIL because the
pending rows of run 12 for hold, slew, capacitance and NW.b1 had nothing
under them, and those rows are now removed.  DRC found no marker (the run
notes that it did not check density).  Static drop at the workload's
64.4 mW is 1.94 mV on VDD (0.16%) and 3.57 mV on VSS (0.30%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Setup, slow corner
     - -0.179 ns, 4 endpoints
     - -0.313 ns, 4 endpoints
   * - Hold, every corner
     - -0.044 ns, 40 endpoints
     - met
   * - Routing rules and minimum area
     - 9,697 errors
     - 0
   * - DRC markers
     - 36,311
     - 0
   * - Setup at 7.25 ns
     -
     - -0.583 ns, 12 endpoints, -2.386 ns in all

The four setup misses are the AXI write request (``u_axi.req_write``) into
bits of the main domain's read data register (``u_regs.ack_read_data``).
The request fans out through a chain of six sg13g2_buf_1 and a
sg13g2_nand4_1 that drives 75 fF (1.25 ns at the slow corner).  The repair
stage sized two gates of these paths and read +0.069 ns, and after every
net was routed again the path through bit 22 read -0.29 ns on a fresh
scaled extraction and -0.313 ns in sign-off.  A repair that must route
every net again can't hold a path that is this sensitive to its wires, so
the fix belongs to an ECO round that changes only this path's cells and
nets.  At 7.25 ns the same paths lead.
