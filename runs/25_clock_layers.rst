Run 25: clock trunks on fixed layers
====================================

Run 21's axi_clk mean came out 0.340 ns before clk's on sign-off's wires, the
release's 0.102 ns after, and a third rebuild 0.403 ns early, although the
tree stage had balanced both trees within 0.1 ns on its own estimate. Run 21
also left 16 antenna diodes on delaynet_17_clk, and the release three, on the
ports' nets clk and axi_clk and on clknet_leaf_2_clk_main.

Cause
-----

The release's routed database (5_route.odb with 5_5_repair_after_slow.spef)
was timed once with the tree stage's estimate and once with the extracted
wires. The largest differences were on four long nets, whose layers the
router had picked freely:

.. list-table::
   :header-rows: 1

   * - Net
     - Length and layers
     - Wire delay, estimate
     - Wire delay, extracted
   * - clk, port to clock mux
     - 994 um, 987 um on Metal5
     - 0.435 ns
     - 0.221 ns
   * - axi_clk, port to clock mux
     - 998 um, 994 um on Metal3
     - 0.437 ns
     - 0.394 ns
   * - clk_axi, axi_clk root buffer to tree
     - 1,048 um on Metal3 and Metal4
     - 0.179 ns
     - 0.057 ns
   * - clknet_6_9__leaf_clk_main_regs
     - 1,241 um, 679 um on Metal5
     - 0.273 ns
     - 0.140 ns

The estimate timed every clock wire with the platform's clock RC (about
Metal2). Over the whole tree, 207 mm of the 240 mm of clock wire lay on
Metal2 and Metal3 and the rest on Metal4 and Metal5, and which trunk took
which layer changed from build to build. The two port nets alone put clk
0.17 ns further ahead of axi_clk than the estimate. Both port nets are driven
by the port, which has no diffusion, so antenna repair put a diode on each.

Fix
---

- Clock nets that reach no register, gate or macro clock pin are routed on
  Metal4 and Metal5 only (``set_routing_layers -clock``), and the tree stage
  estimates clock wires on the same layers (``set_wire_rc -clock -layers``),
  in ``flow/clock_layers.tcl``.
- A sg13g2_buf_8 beside each clock pin drives the 1 mm wire to the clock mux.
- The AXI trim ends with sg13g2_buf_2 steps and stops within 0.05 ns below
  the clk mean.
- After antenna repair in global routing, a diode on a clock net is removed
  and replaced by jumpers, and a buffer at the end of a vertical Metal4 run is
  sized up. The stage fails on a diode left on a clock net
  (``flow/grt_post.tcl``), as does the routed repair stage.
- The clock-tree check fails on a diode on a clock net and on a clock net
  over Liberty's capacitance, slew or fanout limit.

Run
---

The release's databases up to 3_place.odb were copied and ``make route``
run. The tree stage's spur model (0.4 ns per mm) first found no tap for a
macro leaf on the faster estimate (FLW-0920) and was set to 0.25 ns per mm.
Global routing then put three diodes on delaynet_8_clk, whose 267 um
vertical Metal4 run to the input of gate_clock_delay_2 (sg13g2_buf_2) gave a
cumulative ratio of 290 against 200. Jumpers were not placed there, and the
buffer was sized to sg13g2_buf_4. The repair stage then stopped with signal
11 in RepairAntennas::setDiodeLoc. The removed diodes had left gaps in the
ANTENNA_ numbering, so the diodes of 5_3_fillcell.odb were numbered again
by a one-off command, the same renumbering was added to the hook, and the
repair stages were run again from that database.

.. list-table:: axi_clk mean minus clk mean, slow corner
   :header-rows: 1

   * - Build
     - Tree stage estimate
     - Extracted
   * - Release (run 23)
     - +0.049 ns (3.245 / 3.196)
     - +0.102 ns (2.955 / 2.853)
   * - This run, before route repair
     - +0.006 ns (2.574 / 2.568)
     - -0.084 ns (2.606 / 2.690)
   * - This run, 5_route.odb after both repair passes
     - same tree
     - -0.084 ns (2.606 / 2.690), fast corner -0.031 ns

Every axi_clk tree net read within 0.035 ns of its estimate. The clk tree
read 0.12 ns slower than its estimate, and its skew grew to 0.596 ns: the
write-data gate of g_data[9] sits 426 um from its leaf buffer behind the
macro column, its clock net was routed over 939 um, and the gate's output
came 0.33 ns later than estimated. The check on the database before route
repair passed the axi_clk band at both corners, found no diode on a clock
net and no net over a Liberty limit, but failed the macro lead
(u_memory.g_data[10] and [11], 1.320 ns against 1.30 ns) and one port
register (u_memory.g_check[0].write_data[6], -0.164 ns against 0.150 ns).
The same check on 5_route.odb with 5_5_repair_after_slow.spef and
_fast.spef gave the same verdicts (lines below). No repair pass left a diode
on a clock net (``incremental_route: no antenna diode on a clock net``), and
the second pass ended at +0.333 ns setup and +0.046 ns hold.

.. code-block:: text

   func   slow  spef       clk         2.522   2.690   3.120   0.598    1.082..1.320     0.066     0.165       8 FAIL (2)
   func   slow  spef       axi_clk     2.595   2.606   2.648   0.053               -         -     0.165       8 FAIL (2)
   func   fast  spef       clk         1.055   1.142   1.282   0.227    0.496..0.579     0.026     0.083       8 PASS
   func   fast  spef       axi_clk     1.104   1.111   1.128   0.024               -         -     0.083       8 PASS
   shift  slow  spef       test_clk    3.003   3.169   3.601   0.598    1.080..1.318     0.066     0.163       8 FAIL (1)
   shift  fast  spef       test_clk    1.203   1.289   1.430   0.227    0.495..0.578     0.026     0.082       8 PASS

The check was seen to fail on two bad inputs made from copies of databases
(``make clock-tree CLOCK_CASE=...``, functional mode, slow corner):

.. code-block:: text

   clock_antenna_diode: clock_case_diode added on clk_main
   clock_tree: FAIL antenna diodes: 1 on clock nets, none allowed, misses: clock_case_diode on clk_main
   clock_leaf_overloaded: 12 register clock pins moved onto clknet_leaf_223_clk_main_regs
   clock_tree: FAIL fanout: 1765 nets, up to 20 loads, limit 8, misses: clknet_leaf_223_clk_main_regs 20
   clock_tree: FAIL clock net limits: 1 of 1765 nets over Liberty's capacitance, slew or fanout limit, misses: clknet_leaf_223_clk_main_regs

The first case ran on this run's 5_3_fillcell.odb with its extracted wires,
the second on the release's 6_final.odb on the estimate. The release's own
database fails the new diode check (ANTENNA_13 on clk, ANTENNA_12 on
axi_clk, ANTENNA_94 on clknet_leaf_2_clk_main).

Left open
---------

The clk tree's skew and the macro lead need the tree stage to see the
detours around the macro column, and the leaf nets, which keep the signal
layers, are still estimated on Metal4 and Metal5. The final stage and
sign-off were not run on this build, and only one build was made, so the
spread from build to build is not yet measured.
