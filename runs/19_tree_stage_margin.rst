Tree stage repaired with margin
===============================

Run 19 is ``make signoff`` on a clean clone of commit 9127bb2 with an empty
build folder and an empty HOME, at 8 threads.  Against run 18 it repairs
setup at the end of the tree stage to +0.3 ns and holds every net to a
1.2 ns transition there.  The flow took 90 min (part of it beside the
first repair pass of run 18).  The sign-off command passed 22 checks and
failed three, and was stopped during drc, lvs and ir to make room for the
next run, so it wrote no report and no record.  Its slack and electrical
items all passed; they failed only because the pending rows of run 17 no
longer had anything under them.

.. list-table::
   :header-rows: 1

   * - Point of the flow
     - Run 19
     - Run 18
   * - End of the tree stage (estimate, after repair)
     - +0.326 ns (1,212 buffers in 863 nets for the transition rule)
     - -0.049 ns
   * - Global route (estimate)
     - -0.07 ns, no overflow
     - -0.27 ns
   * - Routed, before the repair stage (flow extraction)
     - +0.007 ns, hold -0.037 ns
     - -0.468 ns
   * - After the two repair passes (flow extraction)
     - +0.040 ns, hold +0.027 ns
     - -0.441 ns after one pass
   * - Sign-off, setup at the slow corner
     - +0.041 ns (u_sequencer.fold_restore[3] into u_crc.partial[103])
     -
   * - Sign-off, hold at the fast corner
     - +0.035 ns (func), +0.004 ns (shift)
     -

Passed: design, size (28,280 cells), structure, placement, parasitics,
equiv, antenna, corners, crossings, bench, coverage, constrained,
exceptions, grid, sdc, gatesim, macros, routing, power, rtl and mutants.
Not run: drc, lvs, ir (stopped).

.. code-block:: text

   FAIL electrical: nothing fails under the pending rows of slew and capacitance: remove the rows
   FAIL slack: nothing fails under the pending rows of setup and hold: remove the rows
   FAIL clocks: slew/func/typ_1p20V_25C: 180.84 ps (at most 150),
        u_memory.g_channel[0].capture_copy$_DFF_PN0_/CLK; 1 of 5407 pins over

The clock pin's register hung on ``clknet_6_9__leaf_clk_main_regs``, a
trunk net of the tree, 820 um from its buffer at (983, 542) um, while the
register stood at (507, 199) um beside its pin channel.  The tree builder
had attached it so; the stage's own hooks had not moved it.  Run 17's tree
had one such register too, 203 um away, which passed.

Changes for the next run
------------------------

- ``flow/clock_strays.tcl`` moves a register that hangs more than 150 um
  from its buffer on a trunk net to the nearest leaf net of the same tree
  with fewer than 8 loads.  On run 19's tree it moves three registers (820,
  258 and 158 um) to leaves 87, 76 and 24 um away.
- The base's rows are gone from ``signoff/pending``.

ECO trial on this base
----------------------

``make eco`` read the base at -0.230 ns (TNS -0.757 ns) in setup at
7.25 ns on the flow's extraction, hold +0.027 ns.  Round 1 stopped in
repair_timing with RSZ-0074: the resizer built a buffer tree from the
stored global route guides of a net that the repair stage had changed, and
the guides no longer reached its pins.
