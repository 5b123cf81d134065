Repair that routes only the touched nets
========================================

Run 16 replaces the repair stage of the routed database, which cleared every
signal wire and routed the whole block again, with one that routes only the
nets that the repair touched.  It was run on a scratch copy of run 14's
``5_3_fillcell.odb`` at 4 threads, with the scripts of commit 3e3fe6f
(``flow/route_repair.tcl`` and ``flow/incremental_route.tcl``), and judged by
``signoff run --only slack`` on the written database.  No GDS and no other
sign-off check were made of it.

Cause of DRT-1010
-----------------

The router can read this kit's routed wires back.  ``detailed_route`` on an
untouched copy of ``5_3_fillcell.odb`` read every wire and finished its first
pass with 0 violations (6 min 16 s).  After one ``extract_parasitics`` in the
same session, the router stopped on 86 errors of this kind:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(40.43, 132.17)
   end=(40.32, 132.3), layer Metal2 on net u_memory.g_data\[0\].macro_data\[2\]

The extraction rewrites every wire of the database that it runs on.  Its
61,149 patch shapes drop to none, and the router then reads the rewritten
paths as segments between points that are not in line.  The stage therefore
extracts in a child session that reads the database file, writes one SPEF
for each corner and exits, so that the repair session keeps the wires as the
router wrote them.  Each extraction has a session of its own, so the corner
scales can't compound.

The stage
---------

After the fences are dropped and the wires extracted, the stage notes every
cell and net, takes out the fill, starts incremental global routing, repairs
slew and capacitance, then setup and hold with margins of 0.05 and 0.08 ns.
It legalizes the new and resized cells with every unchanged cell locked,
lists the cells that are new, resized or moved and the nets that reach them,
clears only those nets' wires and routes them globally and in detail.
Antennas are checked and repaired after that route, with diodes legalized
around the locked cells.  Fill goes in again and the database is written
before a fresh extraction times it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (every net routed again, 8 threads)
     - Run 16 (touched nets, 4 threads)
   * - Before repair, slow corner
     - setup -0.123, hold -0.081 ns
     - same
   * - Cells added, resized or moved
     - 824
     - 404 (14 buffers, 2 resized, 388 hold buffers) and 65 diodes
   * - Nets routed
     - 44,994 wires cleared
     - 819 (416 wires cleared, 402 new nets)
   * - Wires left as they were
     - none
     - 44,330 of 44,994, byte for byte
   * - Router violations
     - 0 at the end
     - 1,541, 304, 301, 0; antenna round 452, 47, 35, 0
   * - Antenna violations
     - 0
     - 0 after 65 diodes on 49 nets
   * - Sign-off slack at 7.52 ns
     - setup -0.313 ns, hold met
     - setup +0.054 ns, hold +0.067 ns
   * - Stage time
     - 25 min 1 s
     - 24 min 35 s, about 20 min of it routing

A second run gave a byte-identical database.  The largest move of a new
cell was 64.9 um.  Each ``detailed_route`` spends about 3 minutes on pin
access and about 3 minutes on each of its first two passes over the whole
die however small the change, so the stage is not faster than routing
everything again.  It keeps the slack that the repair found.

Flow against sign-off
---------------------

``make correlate`` takes sign-off's worst 20 setup endpoints at the slow
corner and worst 20 hold endpoints at the fast corner from its ``sta.tsv``,
times them on the same final database with the stage's extraction, and fits
the scale at which each endpoint would match.  On run 14, abridged (slack in
ns, scaled with the old factors 1.11 and 0.89):

.. list-table::
   :header-rows: 1

   * - Corner
     - Endpoint
     - Sign-off
     - Flow, nominal
     - Flow, scaled
     - Fitted scale
   * - slow
     - u_regs.ack_read_data[22]/D
     - -0.313
     - 0.107
     - -0.286
     - 1.118
   * - slow
     - u_regs.ack_read_data[9]/D
     - -0.136
     - 0.236
     - -0.117
     - 1.116
   * - slow
     - u_memory.g_check[1].write_data[40]/D
     - 0.294
     - 0.572
     - 0.319
     - 1.121
   * - slow
     - u_crc.partial[94]/D
     - 0.349
     - 0.636
     - 0.375
     - 1.121
   * - fast
     - u_memory.g_data[6].write_register[40]/SCD
     - 0.058
     - 0.046
     - 0.072
     - 0.950
   * - fast
     - u_regs.release_delay[6]/SCD
     - 0.084
     - 0.118
     - 0.055
     - 0.940
   * - fast
     - u_memory.g_data[5].u_sram.u_macro/A_DIN[29]
     - 0.086
     - 0.104
     - 0.061
     - 0.954

At 1.11 the flow read 17 to 27 ps more setup slack than sign-off on all 20
slow endpoints, whose fitted scales lie between 1.116 and 1.121.  At 0.89
the fast corner read 29 ps below to 14 ps above.  Fourteen of the hold
endpoints could be fitted (0.879 to 0.954, median 0.945); the other six
hardly move with the wire scale.  Timed again at 1.12 and 0.945, the slow
corner read 14 ps below to 2 ps above sign-off, on the safe side for setup,
and the fast corner 16 ps below to 9 ps above.  Both factors are now the
stage's and the ECO rounds' defaults.

Not checked
-----------

The recovery from DRT-1231 (a pin without access, which clears that net and
routes again) never occurred and is untested.  The 7.25 ns slack, DRC, LVS
and the electrical checks were not run on this database.
