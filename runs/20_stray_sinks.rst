Stray clock sinks moved to leaves
=================================

Run 20 is ``make signoff`` on a clean clone of commit 9ba2744 with an empty
build folder and an empty HOME, at 8 threads: run 19 with registers on
trunk nets moved to a leaf of their tree, and the base's pending rows
cleared.  The flow took 89 min (partly beside a CI run and the ECO trial of
run 19).

The sign-off command reported SIGNOFF FAIL with 26 checks passed, drc,
lvs, ir (VSS 0.24%, VDD 0.16%), equiv, routing, antenna, gatesim, clocks,
crossings and mutants among them, and slack and electrical failed.  The
own checks ran after it: check-final, clock-tree, scan-sim, xsim and
xsim-netlist passed, and prove-mutants failed.  Its last bad input (unpack
word 8's gate clock inverted) had no verdict within 600 s while the
sign-off command's drc ran beside it; alone it ends in a counterexample in
about 3 min.  A time-out does not count as the expected failure, so the
check failed.  Its time-out is now 30 min (``mk/formal.mk``).  The whole
run took 167 min.  Figures: 34,970 synthesized cells,
787,187 um2 of cells, 65.3 mW on the workload, hold +0.050 ns.

The tree came out different from run 19's: ``flow/clock_strays.tcl`` moved
three registers (260, 164 and 158 um from their buffers, to leaves 81, 24
and 133 um away), and u_memory.g_channel[0].capture_copy was on a leaf this
time.  The clocks check passed at every corner.

.. list-table::
   :header-rows: 1

   * - Point of the flow
     - Run 20
     - Run 19
   * - End of the tree stage (estimate, after repair)
     - +0.301 ns
     - +0.326 ns
   * - Global route (estimate)
     - -0.18 ns
     - -0.07 ns
   * - Routed, before the repair stage (flow extraction)
     - -0.144 ns, hold -0.050 ns
     - +0.007 ns, hold -0.037 ns
   * - After the first repair pass
     - -0.014 ns, hold +0.044 ns (160 cells, 322 nets)
     - -0.006 ns, hold +0.027 ns
   * - After the second repair pass
     - -0.045 ns, hold +0.059 ns (19 cells, 38 nets)
     - +0.040 ns
   * - Sign-off, setup at the slow corner
     - -0.042 ns, 1 endpoint
     - +0.041 ns

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.041895 ns, u_sequencer.fold_restore[3]/Q to
        u_crc.partial[103]/D; 1 of 11885 endpoints miss
   fail slew/func/slow_1p08V_125C: u_memory.g_data[9].u_sram.u_macro/A_DIN[46]
        0.617 ns (at most 0.5952), and the same pin in shift mode

The setup path spends 1.6 ns in the fold copy's fanout, an sg13g2_inv_1 and
three sg13g2_buf_1 on 26 to 76 fF each, and 0.87 ns in an sg13g2_o21ai_1 on
55 fF.  The second repair pass met it on its own timing and lost 0.031 ns
once its 38 nets were routed.  The A_DIN[46] pin is driven by its
sg13g2_sdfrbp_1 write register, which also drives a buffer 200 um away;
the repair stage resizes no register for a macro pin.

A sizing round of the ECO stage at 7.52 ns on this database (``make
eco-rounds ECO_PERIOD_NS=7.52 ECO_VARIANT=eco752``, a trial outside the
base's flow) read -0.045 ns before and +0.095 ns after, with 5 pin swaps and
no other change, and routed its 15 nets.  After ``make eco-final`` of
that variant, ``signoff run signoff/brno_ist.toml -D variant=eco752 --only
slack,electrical,equiv`` passed slack (setup +0.009 ns, hold +0.068 ns)
and equiv, and failed electrical on the same A_DIN[46] pin (0.617 ns).  The
flow's own timing had read +0.095 ns, so pin swaps lose about 0.09 ns once
routed.  A final sizing stage of the base on the routed database, with the
macro pins' driver sizing, is the next change; it needs a further clean
run, and the trial is not that run.

7.25 ns path list
-----------------

``CLK_PERIOD_NS=7.25 signoff run signoff/brno_ist.toml --only slack``, then
``scripts/path_list.py`` on its sta.tsv: 11,885 setup endpoints, WNS
-0.312 ns, TNS -1.309 ns, 19 failing; hold at the fast corner +0.072 ns.

.. code-block:: text

   slack    startpoint                        endpoint                   cause
   -0.312   u_sequencer.fold_restore[3]       u_crc.partial[103]         fold copy fanout on sg13g2_buf_1, o21ai_1 on a long net
   -0.173   u_sequencer.fold_restore[2]       u_crc.partial[95]          same
   -0.141   u_sequencer.fold_restore[3]       u_crc.partial[96]          same
   -0.076   u_sequencer.fold_restore[3]       u_crc.partial[127]         same
   -0.076   u_sequencer.fold_restore[3]       u_crc.partial[116]         same
   -0.057   u_sequencer.fold_restore[0]       u_crc.partial[9]           same
   -0.057   u_sequencer.fold_restore[3]       u_crc.partial[110]         same
   -0.054   u_sequencer.fold_restore[3]       u_crc.partial[105]         same
   -0.045   _62701_ (start decode register)   u_sequencer.expected[35]   load select through 7 levels of sg13g2_buf_1
   -0.043   _62701_                           u_sequencer.expected[41]   same
   -0.042   _62701_                           u_sequencer.expected[17]   same
   -0.041   _62701_                           u_sequencer.expected[42]   same
   -0.040   _62701_                           u_sequencer.expected[6]    same
   -0.039   _62701_                           u_sequencer.expected[40]   same
   -0.037   _62701_                           u_sequencer.expected[3]    same
   -0.036   _62701_                           u_sequencer.expected[7]    same
   -0.032   u_sequencer.fold_restore[2]       u_crc.partial[72]          fold copy fanout
   -0.005   u_sequencer.fold_restore[3]       u_crc.partial[107]         same
   -0.002   u_sequencer.fold_restore[3]       u_crc.partial[98]          same
   +0.066   u_sequencer.inject_hit            u_memory.g_check[1].write_data[10]

Both classes are weak buffer chains on wide selects, which sizing
(sg13g2_buf_1 to sg13g2_buf_4, the same footprint) can close within the
ECO's rules.  The worst is 0.11 ns beyond the 0.2 ns that the base aimed
for.
