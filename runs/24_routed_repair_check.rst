Routed repair held to its extracted wires
=========================================

Run 24 repeats the repair stage of the routed database on a copy of release
run 23's ``5_3_fillcell.odb``, ``lib/`` and ``objects/``, at 4 threads, first
with the scripts of release 1.0 and then with the changed stage.  The
changed stage's database went through the flow's fill and final report
(no GDS) in a scratch flow variant, and ``signoff run --only slack`` judged
it: PASS, setup +0.313 ns and hold +0.039 ns.  No other sign-off check was
run.  The flow's figures below are on its extraction, scaled by 1.12 at the
slow corner and 0.945 at the fast one.

Where the slack went
--------------------

With the release scripts the first pass repeated run 23 exactly: 156 cells
touched, +0.131 ns on the resizer's own timing and -0.049 ns on the fresh
extraction after its incremental route.  The loss of u_crc.partial[95] comes
from one net.  The resizer swapped the pins of _51358_, a load of net
_16157_, and so timed that net on its placement estimate from then on:

.. code-block:: text

   own timing       5    0.0583    0.8995    0.8478    4.7666 ^ _51088_/Y (sg13g2_o21ai_1)
   after the route  5    0.0687    1.0512    0.9634    4.8828 ^ _51088_/Y (sg13g2_o21ai_1)

The net's wire read 0.0323 pF on the estimate and 0.0433 pF before and
0.0428 pF after the route (slow corner), so the router did not move it.  The
sg13g2_o21ai_1 that drives it has a transition of 0.9 ns there, and the
extra 10 fF cost 0.116 ns in that cell and 0.067 ns in the next.
u_crc.partial[103] lost 0.139 ns in the same pass.  The second pass then
repaired on the routed wires, and its own worst slack (+0.208 ns) and the
extraction after it (+0.207 ns) agreed.  Sign-off on run 23's final database agreed with that
extraction within 3 ps at each of the worst ten endpoints, so the extraction
scale is not the cause.  A rebuild whose second pass meets its margin on an
estimate has nothing after it that reads the routed slack.

Over the 16,472 nets of that database whose estimate is above 10 fF, the
routed slow-corner wire read 1.07 times the stock estimate at the median and
1.33 times at the 90th percentile.

Fix
---

The stage scales the placement estimate, which only the nets that the
resizer changes carry, by 1.33 at the slow corner and 0.9 at the fast one.
It then repairs in passes.  Each pass routes what it touched, writes the
database and extracts it again, and the next pass repairs on that
extraction.  The second stage (``5_5_repair.odb``) stops after the first pass
whose extracted wires give at least 0.15 ns of setup and 0.02 ns of hold at
both corners, and stops the build (FLW-0932, FLW-0933) when a pass changes
nothing or three passes miss.  The first stage keeps one pass.  Each pass
writes its database under a scratch name, which takes the stage's name only
once the targets are met, so that a stage that stopped leaves nothing that
make would take as built.

The stop was seen once.  On the second stage's database, with zero margins
and a setup target of 0.5 ns, the stage changed nothing and ended as
follows, with exit status 2 and no output database:

.. code-block:: text

   route_repair: routed setup 0.311 ns, hold 0.045 ns, below the targets of 0.500 and 0.020 ns
   [ERROR FLW-0932] route_repair: pass 1 changed nothing and the routed slack stays below its targets

The same stage without targets wrote its database under its own name.

Results
-------

Setup at the slow corner for the worst ten endpoints of run 23, and the
worst hold at the fast corner.  Own timing is the resizer's, with the
changed nets on the estimate.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Release, first pass, own / routed
     - Release, second pass, routed / sign-off
     - Changed, first pass, own / routed
     - Changed, second stage, own / routed / sign-off
   * - u_crc.partial[103]
     - +0.347 / +0.208
     - +0.207 / +0.207
     - / +0.468
     - / +0.468 / +0.468
   * - u_crc.partial[96]
     - +0.308 / +0.325
     - +0.324 / +0.326
     - +0.26 / +0.312
     - +0.312 / +0.311 / +0.313
   * - u_crc.partial[95]
     - +0.131 / -0.049
     - +0.332 / +0.334
     - +0.16 / +0.170
     - +0.334 / +0.334 / +0.336
   * - u_crc.partial[9]
     - +0.349 / +0.362
     - +0.348 / +0.350
     - +0.35 / +0.362
     - +0.362 / +0.347 / +0.350
   * - u_memory.g_check[1].write_data[12]
     - +0.366 / +0.356
     - +0.354 / +0.357
     - +0.34 / +0.355
     - +0.355 / +0.354 / +0.356
   * - u_crc.partial[105]
     - +0.380 / +0.358
     - +0.357 / +0.360
     - +0.26 / +0.344
     - +0.344 / +0.344 / +0.347
   * - u_chain_port.chain_si[250]
     - +0.358 / +0.357
     - +0.357 / +0.360
     - +0.36 / +0.357
     - +0.357 / +0.357 / +0.360
   * - u_chain_port.chain_si[211]
     - +0.381 / +0.380
     - +0.380 / +0.383
     - +0.38 / +0.380
     - +0.380 / +0.380 / +0.383
   * - u_crc.partial[127]
     - +0.378 / +0.382
     - +0.381 / +0.382
     - +0.38 / +0.377
     - +0.377 / +0.377 / +0.378
   * - u_chain_port.chain_si[243]
     - +0.385 / +0.385
     - +0.385 / +0.388
     - / +0.385
     - +0.385 / +0.385 / +0.388
   * - Hold at the fast corner (routed: u_sequencer.row_from_port[4]/SCD)
     - +0.080 / +0.045
     - +0.045 / +0.039
     - +0.080 / +0.045
     - +0.080 / +0.045 / +0.039

An empty cell was not among the worst ten that the log lists, and the
changed first pass's own figures come from a log with two decimals.  The
own hold figure is the worst over all endpoints.  The changed first pass
touched 162 cells and 473 nets, with 9 buffers in setup and 14 in hold
repair (4 and 3 before), and its own timing reads at or below its routed
wires at every listed endpoint, within the log's rounding.  The second stage
touched 13 cells and 42 nets in one pass and met the targets at once, with
+0.311 ns of setup and +0.045 ns of hold.  Its largest loss from own timing
to the route was 15 ps, at u_crc.partial[9].  Sign-off read within 3 ps of
the flow's extraction at every listed endpoint.

.. list-table::
   :header-rows: 1

   * - Stage, 4 threads
     - Release scripts
     - Changed
   * - First stage (incremental route)
     - 31 min (route 28 min)
     - 29 min (route 26 min)
   * - Second stage, one pass
     - not repeated
     - 19 min (route 16 min)

Both runs shared the machine with another 4-thread job, so the times are
long against run 23's 18 and 13 min at 8 threads.  The change adds no
ordering or thread setting of its own, and the rerun of the release scripts
at 4 threads repeated run 23's figures.  The changed stage was run once, so
its repeatability was not checked.

Open points
-----------

The worst setup slack moves from +0.207 ns to +0.311 ns, because the first
pass now delivers its 0.3 ns margin once routed.  That is 0.105 ns from the
recorded figure of ``runs/signoff.csv``, inside the record's 0.150 ns but not
well inside it, so the record needs the next sign-off run's figures.  The
ECO round of the 7.25 ns revision starts from this database and was not
rerun.

No stage needed a second pass, so a second repair and route in one session
was not run end to end, and FLW-0933 (passes spent) was not seen.  A run
meant to show it was stopped during its route.  Two rounds of incremental
global routing in one session on the second stage's database ran without
error.

Hold repair in the second stage reports +0.080 ns at the fast corner on its
own timing with no cell added, while the extraction reads +0.045 ns at
u_sequencer.row_from_port[4]/SCD before and after it.  Run 23 showed the
same (sign-off +0.039 ns), and the difference was not traced.

The flow's finish report still reads one unscaled extraction for both
corners.  It reported +0.51 ns for run 23 against sign-off's +0.207 ns, and +0.59 ns
for this database against +0.313 ns.  Nothing gates on it.
