Routed repair with margin
=========================

Run 21 is ``make signoff`` on a clean clone of commit 2da6d14 with an empty
build folder and an empty HOME, at 8 threads.  Against run 20 the routed
repair stage repairs setup to 0.3 ns in its first pass and 0.2 ns in its
second, and each pass sizes up the driver of any macro input whose
transition is above 70% of the pin's limit.  The flow took 77 min and the
sign-off command 54 min.  The sign-off command reported SIGNOFF PASS, with
28 checks passed and ``signoff/pending`` empty.  This database is the
frozen base.

Cause and fix
-------------

Run 20's second repair pass met +0.077 ns on its own timing and read
-0.045 ns once its nets were routed.  A net that the resizer changes is
timed on an estimate of its placed length, while every other net carries
its extracted wires, scaled by 1.12 at the slow corner.  The estimate has
neither the router's detours nor that factor, so each change looks better
than it is.  The margins now cover that loss.  On a copy of run 20's
routed database the first pass reached +0.235 ns on its own timing and
+0.199 ns once routed, and sign-off read +0.194 ns after both passes.

Run 20's A_DIN[46] transition of 0.617 ns came from an sg13g2_sdfrbp_1
write register that the second pass had given a load 200 um away.  Each
pass now sizes such a driver up (``brno_size_macro_drivers`` in
``flow/macro_outputs.tcl``).  In run 21 the first pass sized up 38 drivers
and the second 4, and no macro input was left above 0.417 ns.

.. list-table::
   :header-rows: 1

   * - Point of the flow
     - Run 21
     - Run 20
   * - End of the tree stage (estimate, after repair)
     - +0.313 ns
     - +0.301 ns
   * - Global route (estimate)
     - -0.08 ns, no overflow
     - -0.18 ns
   * - Routed, before the repair stage (flow extraction)
     - -0.041 ns, hold -0.042 ns
     - -0.144 ns, hold -0.050 ns
   * - After the first repair pass
     - +0.203 ns, hold +0.023 ns (208 cells, 587 nets, 20 min route)
     - -0.014 ns, hold +0.044 ns
   * - After the second repair pass
     - +0.203 ns, hold +0.023 ns (13 cells, 45 nets, 10 min route)
     - -0.045 ns, hold +0.059 ns
   * - Sign-off, setup at the slow corner
     - +0.206 ns
     - -0.042 ns, 1 endpoint
   * - Sign-off, hold
     - +0.023 ns
     - +0.050 ns

The second pass's hold repair met its 0.08 ns margin on its own timing
(two buffers), and the routed hold stayed at +0.023 ns on another endpoint.

Sign-off figures (``runs/signoff.csv``, rows ``brno_ist``): 34,970
synthesized cells (28,280 in sign-off's count), 787,811 um2 of cells,
4.51 m of wire, 65.5 mW on the workload, static drop 0.26% (VSS) and
0.15% (VDD), drc, lvs, equiv, antenna, routing and clocks passed.  The
drc check took 54 min of the sign-off run and did not check density,
which is the chip's.

7.25 ns path list
-----------------

``CLK_PERIOD_NS=7.25 signoff run signoff/brno_ist.toml --only slack``, then
``scripts/path_list.py`` on its sta.tsv: 11,884 setup endpoints, WNS
-0.064 ns, TNS -0.064 ns, one failing; hold +0.023 ns.  The base aimed at
misses no worse than 0.2 ns.

.. code-block:: text

   slack   startpoint                     endpoint                              cause
   -0.064  u_sequencer.fold_restore[3]    u_crc.partial[103]                    fold copy fanout on three sg13g2_buf_1 (1.2 ns), o21ai_1 into six xnor2_1
   +0.031  u_sequencer.fold_restore[3]    u_crc.partial[105]                    same
   +0.037  u_sequencer.fold_restore[3]    u_crc.partial[110]                    same
   +0.094  u_sequencer.inject_hit         u_memory.g_check[1].write_data[5]     inject select across the die to the check macro's write register
   +0.095  u_sequencer.fold_restore[3]    u_crc.partial[122]                    fold copy fanout
   +0.099  u_sequencer.fold_restore[2]    u_crc.partial[72]                     same
   +0.101  u_sequencer.fold_restore[3]    u_crc.partial[127]                    same
   +0.110  u_sequencer.fold_save[3]       u_crc.partial[96]                     same, save copy
   +0.158  u_sequencer.fold_restore[2]    u_crc.partial[78]                     same
   +0.170  u_sequencer.fold_restore[2]    u_crc.partial[73]                     same
   +0.171  u_sequencer.fold_restore[3]    u_crc.partial[98]                     same
   +0.183  u_sequencer.inject_hit         u_memory.g_check[1].write_data[6]     inject select
   +0.193  u_sequencer.fold_save[2]       u_crc.partial[95]                     fold copy fanout
   +0.214  u_sequencer.fold_restore[0]    u_crc.partial[9]                      same
   +0.233  u_sequencer.fold_restore[0]    u_crc.partial[14]                     same
   +0.236  _62701_ (start decode)         u_sequencer.expected[17]              load select through sg13g2_buf_1 levels
   +0.236  _62701_                        u_sequencer.expected[41]              same
   +0.238  _62701_                        u_sequencer.expected[40]              same
   +0.242  _62701_                        u_sequencer.expected[42]              same
   +0.250  u_sequencer.patterns_left[12]  u_chain_port.chain_si[250]            pattern count into the chain port

The worst path spends 1.54 ns in an sg13g2_inv_1 and three sg13g2_buf_1 of
the fold copy's fanout (30 to 81 fF each) and 0.69 ns in an
sg13g2_o21ai_1, which has no larger size.  Its launch and capture clocks
part at the root buffer, so the derates act on almost the whole insertion
delay.  Sizing the buffers is within the ECO's rules.

Correlation
-----------

``make correlate`` on this database times sign-off's worst 20 setup endpoints
at the slow corner and worst 20 hold endpoints at the fast corner with the
flow's extraction, and fits the scale at which each would match (slack in
ns, abridged; four hold endpoints have too little wire to fit):

.. code-block:: text

   corner check endpoint                                                    signoff  nominal   scaled    diff    fit
   slow   setup u_crc.partial[103]$_DFF_P_/D                                  0.206    0.488    0.203  -0.003  1.119
   slow   setup u_crc.partial[105]$_DFF_P_/D                                  0.301    0.598    0.297  -0.004  1.118
   slow   setup u_crc.partial[110]$_DFF_P_/D                                  0.307    0.615    0.301  -0.005  1.118
   slow   setup u_memory.g_check[1].write_data[5]$_DFF_P_/D                   0.364    0.701    0.358  -0.006  1.118
   slow   setup u_crc.partial[122]$_DFF_P_/D                                  0.365    0.699    0.361  -0.004  1.119
   slow   setup u_crc.partial[72]$_DFF_P_/D                                   0.369    0.651    0.371   0.002  1.121
   slow   setup u_crc.partial[127]$_DFF_P_/D                                  0.371    0.672    0.368  -0.003  1.119
   slow   setup u_crc.partial[96]$_DFF_P_/D                                   0.380    0.661    0.378  -0.003  1.119
   slow   setup u_crc.partial[78]$_DFF_P_/D                                   0.428    0.727    0.430   0.002  1.121
   ...
   fast   hold  u_chain_port.chain_si[178]$_DFFE_PN0P_/SCD                    0.023    0.040    0.023   0.000  0.945
   fast   hold  u_main_reset.stage[0]$_DFF_PN0_/SCD                           0.043    0.071    0.033  -0.010  0.959
   fast   hold  u_memory.g_check[1].write_data[11]$_DFF_P_/SCD                0.078    0.074    0.082   0.004  0.973
   fast   hold  u_pack.g_pack[1].g_group[2].held[48]$_DFF_P_/SCD              0.081    0.077    0.083   0.002  0.959
   ...
   correlate_slack: 40 endpoints written to /var/cache/brno_ist/clean5/main/build/flow/correlate/endpoints.tsv
   correlate_slack: 40 endpoints
   correlate_slack: nominal wires timed
   correlate_slack: scaled wires timed
   correlate_slack: slow at x1.120: flow minus sign-off mean -0.003 ns, from -0.006 to +0.002 ns; fitted scale median 1.119 over 20 endpoints, from 1.117 to 1.121
   correlate_slack: fast at x0.945: flow minus sign-off mean +0.001 ns, from -0.010 to +0.017 ns; fitted scale median 0.954 over 16 endpoints, from 0.889 to 0.985

The factors of 1.12 and 0.945 stay: the flow reads within 6 ps of sign-off
in setup and within 17 ps in hold on this database.

Clock tree cost at 7.25 ns
--------------------------

``scripts/clock_cost.tcl`` on this database with sign-off's slow SPEF
(``COST_PERIOD=7.25 COST_COUNT=50``): 43 of the worst 50 paths lose more than
0.1 ns to the tree.  The cost is the late launch arrival less the early
capture arrival and the reconvergence credit, split into skew and what the
5% derates add (ns):

.. code-block:: text

      slack  launch capture  credit    skew  derate    cost  endpoint                  common pin
     -0.064   3.335   2.838   0.086   0.183   0.228   0.411  u_crc.partial[103]/D      clock_root_buffer/X
      0.031   3.335   2.868   0.086   0.151   0.230   0.380  u_crc.partial[105]/D      clock_root_buffer/X
      0.094   3.237   2.897   0.086   0.027   0.227   0.254  u_memory.g_check[1].write_data[5]/D  clock_root_buffer/X
      0.236   3.253   2.925   0.222   0.013   0.092   0.105  u_sequencer.expected[17]/D  clkbuf_1_0_1_clk_main_regs/X

The fold copies' paths part from their capture clocks at the root buffer,
so the derates act on about 2.3 ns of each side, and the CRC partial-sum
registers behind their clock gate arrive 0.15 to 0.18 ns before the fold
copies that launch into them.  The gate balance of the tree stage had put
that gate 0.06 ns from the ungated mean on placement estimates.  The tree
was not rebuilt: the ECO met 7.25 ns by sizing, and a shorter insertion
delay needs a new base.

Not checked or open
-------------------

The project's own checks of ``make signoff`` ran after the command and are
listed in the README: scan-sim, xsim and xsim-netlist passed, and
check-final, clock-tree and prove-mutants failed.  The clock-tree check
(also part of check-final) found ``delaynet_17_clk``, a net of the tree
builder's delay chain, with 24 loads against the Liberty fanout limit of
8: 8 tree cells and 16 sg13g2_antennanp diodes that global routing's
antenna repair put on it.  Sign-off's clocks and electrical checks passed.
prove-mutants had no verdict within 1800 s on its bad input
``formal_unpack_gate_last_slice`` (unpack word 8's inverted gate clock),
which must end in a counterexample; the other bad inputs and all proofs
passed.  With the proofs of commit 2015987, which rebuilt the miter
scripts, ``make prove-mutants`` on a clean clone passed in 12 min and that
input ended in a counterexample in 157 s.

The clock-tree check timed the tree on placement estimates.  Run again on
sign-off's SPEF (``make clock-tree CLOCK_SPEF_slow=... CLOCK_SPEF_fast=...``,
which ``make signoff`` now does), it also fails the axi_clk band:

.. code-block:: text

   mode   corner parasitics clock      min    mean     max    skew   lead           port_off fanout result
   func   slow   spef       clk        2.964  3.091   3.312  0.348  1.095..1.207   0.102    24     FAIL (2)
   func   slow   spef       axi_clk    2.740  2.751   2.786  0.045  -              0.102    24     FAIL (2)
   func   fast   spef       clk        1.217  1.287   1.428  0.212  0.493..0.539   0.067    24     FAIL (1)
   clock_tree: FAIL axi_clk mean: -0.340 ns from the clk mean, band 0.15 ns
