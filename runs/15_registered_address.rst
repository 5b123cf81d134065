Registered request address and balanced gated branches
=======================================================

Run 15 is the first build of the registered request address (RTL of commit
fb3db6f) with the clock tree of commit 8bbf9bc: each clock gate's branch is
balanced against the ungated registers, and the macro trim reads its
arrivals midway between early and late and aims at 1.1 ns.  It still used
the repair stage that routes every net again.  It was built in the scratch
variant ``next`` at 8 threads, and judged only by ``signoff run --only
slack`` at 7.52 ns and at 7.25 ns (``CLK_PERIOD_NS=7.25``).

First build
-----------

The first attempt stopped in global routing: two antenna diodes for gates in
a channel found no site.

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  ANTENNA_15
   [INFO DPL-0035]  ANTENNA_17
   [ERROR DPL-0036] Detailed placement failed.

The global routing hook now drops the channel fences, as the repair stage
already did, since the placer keeps a cell outside a fence's group out of it
even when the fence is inclusive.  Global routing then passed.

Clock tree
----------

The tree builder feeds each of the 51 clock gates through its own chain of
delay buffers.  On run 14 the gated registers arrived 2.76 to 3.61 ns
(group means) against 3.10 ns for the ungated ones, so a path from an
ungated register into the MISR or the CRC partial sums lost up to 0.35 ns to
skew.  ``flow/gate_balance.tcl`` delays an early gate and moves a late gate
up its chain:

.. code-block:: text

   gate_balance: tree pass 1, ungated mean 3.184 ns, 51 gates, worst gap 0.240 ns, 20 delayed, 13 advanced, 0 held
   gate_balance: tree pass 2, ungated mean 3.184 ns, 51 gates, worst gap 0.110 ns, 11 delayed, 8 advanced, 0 held
   gate_balance: tree pass 3, ungated mean 3.184 ns, 51 gates, worst gap 0.141 ns, 0 delayed, 8 advanced, 0 held

In that build a gate that overshot was held where it was, and three gates
stayed 0.21 to 0.26 ns early.  A gate may now turn back once.  The macro
lead came out at 1.04 to 1.25 ns on the midway reading (0.86 to 1.01 ns on
the old late reading with a target of 0.95 ns).

``scripts/clock_cost.tcl`` splits what the tree costs each of the worst 50
setup paths at 7.25 ns into the skew without derates and what the 5%
derates add on the part of the tree that launch and capture don't share.
Both runs were timed on sign-off's slow parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Paths losing more than 0.1 ns to the tree
     - 43 of 50
     - 31 of 50
   * - Skew without derates
     - -0.02 to +0.35 ns, mean +0.10
     - -0.13 to +0.18 ns, mean -0.02
   * - Derate on the unshared part, mean
     - 0.26 ns
     - 0.15 ns
   * - Worst path's loss
     - 0.40 ns (axi_clk to clk, no shared tree)
     - 0.30 ns (reset recovery)

The derates cost about 0.22 ns on every path whose clocks part at the root
buffer, because about 2.2 ns of tree lies below it on each side.  The
axi_clk registers share no tree with clk, since the two clocks come in on
ports of their own, and such paths pay the derate on the whole insertion
delay.  The run 15 base no longer has such a path among its worst 50.
Shortening the insertion delay (3.2 ns at the slow corner, about 0.85 ns of
it in the tree builder's delay buffers ahead of the ungated registers) was
not tried.

Timing
------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, fast
   * - Routed, before the repair stage (flow, scaled wires)
     - -0.660 ns
     - -0.052 ns
   * - After the stage's repair (flow, before routing every net again)
     - +0.050 ns
     - +0.080 ns
   * - Sign-off at 7.52 ns
     - -0.758 ns, 15 endpoints
     - +0.039 ns
   * - Sign-off at 7.25 ns
     - -1.028 ns, 35 endpoints
     - +0.039 ns

At 7.52 ns sign-off named three classes of path:

.. code-block:: text

   -0.758 recovery u_memory.g_channel[0].capture_copy/RESET_B      from u_main_reset.stage[1]/Q
   -0.410 setup    u_regs.ack_read_data[27]/D                      from u_regs.read_address[3]/Q
   -0.211 setup    u_crc.partial[120]/D                            from u_sequencer.restore_valid/Q

The repair had met all three on its own extraction, and routing every net
again lost them, as in run 13.  The reset reached the channel registers
through sg13g2_buf_1 cells with 1.06 to 1.31 ns transitions.  The read
path still crossed the die in one cycle, from the new address register of
the register file through the whole read multiplexer.  The register file
now reads in two steps (commit c2b189d): the scattered registers, the
expected block and the signature block are each sampled into a word in
the cycle after the access, and the answer selects among the three a cycle
later.  The reset and CRC paths are left to the repair stage that keeps its
work (run 16).

Not checked
-----------

Only the slack check of sign-off was run on this database.
