Runs 28 to 30: the base and the 138 MHz revision with the refused-start repair
==============================================================================

The RTL change of commit 2e978f8 refuses a CTRL.START performed in the cycle
in which a run ends: the register file registers busy together with the start
request, and the sequencer accepts or refuses on that state.  It changes the
synthesized netlist, so both revisions were built again from synthesis with
the flow, not by a metal-only change with the spare cells.  The ECO round
script (``eco/round_1.tcl``) names no cell; it planned itself again on each
new base, and no round script or patch of an earlier base was left unused.

All three runs used eight threads for the flow and for each sign-off run.

Run 28: first build (stopped)
-----------------------------

The build of the changed RTL in the project's checkout (build/ empty, flow
inputs of commit 283d352 with the RTL of 2e978f8) stopped four times before
sign-off passed:

1. Global routing stopped with two antenna diodes on clock nets (FLW-0940).
   On clknet_leaf_4_clk_main the clock gate balance had put an
   sg13g2_dlygate4sd1_1 (input gate area 0.109 um2) one row above its gate,
   185 um of Metal4 from the leaf buffer: cumulative ratio 354 against 200.
2. With the delay cell put next to the nearest other cell of the net, the
   delay cell drove the long wire itself; the balance overshot and held 11
   gates up to 0.28 ns early.  The run was stopped at the tree stage.
3. With an sg13g2_buf_8 (input 0.725 um2) as the first delay step of a gate
   whose nearest other cell is over 80 um away (commit fd13081), the balance
   converged (0.059 ns in the tree pass, 0.057 ns after the split), and
   global routing stopped on clknet_leaf_3_clk_main, whose sg13g2_slgcp_1
   clock pin 323 um from the leaf buffer still broke the rules after jumpers
   (FLW-0941).  The global routing hook now puts an sg13g2_buf_8 in front of
   such a sink (``clock_guard_0`` in this build), and the net met the rules.
4. The base flow then completed (route repair: +0.360 ns setup, +0.047 ns
   hold on its own extraction), and ``make release`` with
   ``RELEASE_SIGNOFF=--record`` ran the base's sign-off: ``SIGNOFF FAIL
   brno_ist``, every check passing but slack: hold at the fast corner
   -0.005 ns (func, 3 endpoints) and -0.013 ns (shift, 6 endpoints), all at
   chain_so and dft_scan_in ports (chain_so[104] the worst).  The ECO
   sign-off was stopped.

Cause of 4: the port budgets count from the register whose clock arrives
nearest the mean (``at_mean_arrival``), picked when the constraints are read.
The repair stage read them before its extracted wires, so it picked
``u_memory.g_data[11].read_register[11]`` on the estimate and read +0.08 ns
at chain_so[104].  Read again after the routed SPEF, they picked
``u_crc.partial[9]`` and the same session read -0.01 ns, as sign-off did.
Commit 06dda2c reads the constraints again after every read of extracted
wires in the repair stage, and reads an ECO round's wires before its
constraints; ``scripts/correlate_slack.tcl`` does the same.

Run 29: second build (own clock-tree check failed)
--------------------------------------------------

The same checkout, flow inputs of commit 06dda2c, ``make release`` with
``RELEASE_SIGNOFF=--record`` (``build/release/summary.tsv``, UTC,
2026-12-26):

.. code-block:: text

   step          started   seconds  status  verdict
   base-flow     10:46:05  1233     0       -
   eco-build     11:06:39  451      0       -
   base-signoff  11:06:39  1727     0       SIGNOFF PASS brno_ist
   eco-signoff   11:14:10  1777     0       SIGNOFF PASS brno_ist_eco
   base-checks   11:43:47  641      2       -
   eco-check     11:54:28  14       0       -

The base-flow step rebuilt the repair stages and the final stage only.  Both
sign-offs passed (base 29 checks: setup +0.374 ns, hold +0.042 ns at
u_sequencer.row_from_pack[7]/SCD, no port among the worst three; ECO
revision 30 checks: +0.177 ns at 7.25 ns, 2 cells resized, frozen and equiv
passed).  The base's own checks failed on the clock tree:

.. code-block:: text

   func   slow  spef  clk      2.454  2.621  2.861  0.407  0.920..1.099  0.066  0.090  8 FAIL (1)
   func   slow  spef  axi_clk  2.432  2.448  2.492  0.060  -             -      0.090  8 FAIL (1)
   clock_tree: FAIL axi_clk mean: -0.174 ns from the clk mean, band 0.15 ns

The tree stage had left axi_clk at 2.438 ns against clk's 2.470 ns on its
estimate.  On the routed wires clk's register mean moved 0.151 ns later and
axi_clk's 0.010 ns (run 26: 0.121 and 0.007 ns).  Commit 68a0966 aims the
axi_clk trim 0.13 ns after clk's estimated mean.  Run 29's figures were
recorded in ``runs/signoff.csv`` by its sign-off runs and are replaced by
run 30's.

Run 30: the build of record
---------------------------

``make release`` (``scripts/release.sh``) with ``RELEASE_SIGNOFF=--record``
on a fresh clone of commit 68a0966, beside the project, with build/ an empty
folder, an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in
the environment (``build/release/summary.tsv``, UTC, 2026-12-26):

.. code-block:: text

   step          started   seconds  status  verdict
   base-flow     11:57:18  3335     0       -
   eco-build     12:52:53  548      0       -
   base-signoff  12:52:53  1786     0       SIGNOFF PASS brno_ist
   eco-signoff   13:02:01  1691     0       SIGNOFF PASS brno_ist_eco
   base-checks   13:30:12  448      0       -
   eco-check     13:37:40  9        0       -
   eco-checks    13:37:49  2234     2       -
   handoff       14:15:03  492      0       -
   manifests     14:23:15  0        1       -

- base-signoff: ``SIGNOFF PASS brno_ist: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record``; setup +0.327 ns
  (u_sequencer.inject_hit into u_memory.g_check[0].write_data[28]), hold
  +0.042 ns (u_memory.g_check[1].write_data[43] into
  u_sequencer.row_from_pack[7]/SCD, both modes), no port among the worst
  hold endpoints; rtl proved 5,515 registers and 302 outputs equal to the
  RTL; IR 0.26% (VSS) and 0.18% (VDD); 65.1 mW; DRC with the kit's extra
  rules and LVS clean.
- eco-signoff: ECO round 1 read +0.055 ns at 7.25 ns on the base and
  resized 5 cells (+0.136 ns on its extraction); ``SIGNOFF PASS
  brno_ist_eco: 30 passed``, +0.124 ns at 7.25 ns, hold +0.042 ns, frozen
  and equiv passed, 67.5 mW.
- eco-check: ``PASS instance budget: 5 of 39291 base instances touched (0
  added, 0 removed, 5 resized, 0 moved, 0 connected, 0 rewired, 0
  reconnected), budget 1178 (3%)``; macros, grid and spares unchanged.
- base-checks: check-final, clock-tree, scan-sim, spares, xsim,
  xsim-netlist and prove-mutants passed.
- eco-checks: check-final, clock-tree (the same tree, axi_clk +0.023 ns),
  scan-sim, spares, xsim and xsim-netlist passed.  prove-mutants failed:
  its bad input ``tests/cases/formal_unpack_gate_last_slice.json`` reached
  no verdict within its 30 min time-out (abc pdr on the restore miter),
  while the same case, on the same files, gave its counterexample in about
  one minute in base-checks a few minutes earlier and in the morning's run.
  The check reads no database, so it judges the sources, not the revision.
  The cause of the time-out was not found; it stays a listed miss.
- handoff: the views of both revisions were written and read back.  The
  manifests step failed, as it must on a changed design: the committed
  manifests were run 26's.  Run 30's manifests are now the committed ones
  (``runs/handoff_base.manifest``, ``runs/handoff_eco.manifest``).
- The run took 2 h 26 min.
- The figures went to ``runs/signoff.csv``, replacing run 26's.

The tree stage left axi_clk at 2.634 ns against clk's 2.470 ns on its
estimate (aim 2.599 ns).  The clock-tree check on sign-off's SPEF:

.. code-block:: text

   mode   corner  clock     min    mean   max    skew   lead          port_off fanout
   func   slow    clk       2.456  2.616  2.848  0.392  0.918..1.095  0.079    8 PASS
   func   slow    axi_clk   2.619  2.639  2.674  0.055  -             0.079    8 PASS
   func   fast    clk       1.060  1.155  1.271  0.211  0.448..0.509  0.057    8 PASS
   func   fast    axi_clk   1.142  1.165  1.178  0.036  -             0.057    8 PASS
   shift  slow    test_clk  2.709  2.870  3.102  0.392  0.919..1.097  0.083    8 PASS
   shift  fast    test_clk  1.128  1.224  1.339  0.211  0.449..0.510  0.056    8 PASS
   PASS axi_clk mean: 0.023 ns from the clk mean, band 0.15 ns

clk's mean moved 0.146 ns later from the estimate to the routed wires and
axi_clk's 0.005 ns.  The routed repair read -0.032 ns of hold before its
first stage (the port references now picked on the routed wires) and ended
at +0.047 ns; sign-off read +0.042 ns.
