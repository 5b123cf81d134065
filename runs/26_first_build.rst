Runs 26 and 27: first builds of the release 1.1 base layers
============================================================

``make release`` (``scripts/release.sh``) ran with ``RELEASE_SIGNOFF=--record``
on two fresh clones of commit 929481c, started together, each beside the
project with build/ an empty folder and an empty HOME, and with only PATH,
PDK_ROOT, FLOW_HOME and PYTHON_EXE in the environment.  Run 26 went through
every step.  Run 27 is the repeat: it built both revisions side by side with
run 26, and its sign-off runs were stopped when the machine ran out of
memory with four sign-off runs at once (see `Repeat`_).

Steps, times and verdicts
-------------------------

``build/release/summary.tsv`` of run 26 (times in UTC, 2026-12-25 and 26,
eight threads for the flow and for each sign-off run, two builds sharing the
machine until 23:44):

.. code-block:: text

   step          started   seconds  status  verdict
   base-flow     22:05:02  3694     0       -
   eco-build     23:06:36  1029     0       -
   base-signoff  23:06:36  3248     0       SIGNOFF PASS brno_ist
   eco-signoff   23:23:45  2961     0       SIGNOFF PASS brno_ist_eco
   base-checks   00:13:06  729      0       -
   eco-check     00:25:15  12       0       -
   eco-checks    00:25:27  924      0       -
   handoff       00:40:51  628      0       -
   manifests     00:51:19  0        1       -

The run took 2 h 46 min.  Its last step failed, as it must on new base
layers: the committed manifests were release 1.0's.  Run 26's manifests are
now the committed ones (``runs/handoff_base.manifest``,
``runs/handoff_eco.manifest``).

- base-signoff: ``signoff run signoff/brno_ist.toml --record``:
  ``SIGNOFF PASS brno_ist: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record``.  Without ``--release`` the command ran the kit's
  extra DRC rules too (``PASS drc 3 of 3 items passed``).
- eco-signoff: ECO round 1 on this base, then ``signoff run
  signoff/brno_ist_eco.toml --record``: ``SIGNOFF PASS brno_ist_eco: 30
  passed``; frozen and equiv passed against this base.
- The figures went to ``runs/signoff.csv`` and replace those of run 21.
- base-checks and eco-checks: check-final, clock-tree on sign-off's SPEF in
  both modes at both corners, scan-sim, spares, xsim, xsim-netlist and
  prove-mutants all passed.  eco-check passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 23)
     - Base, run 26
     - ECO revision, run 26
   * - Setup, slow corner
     - +0.207 ns
     - +0.217 ns
     - +0.151 ns at 7.25 ns
   * - Hold, fast corner
     - +0.039 ns
     - +0.051 ns
     - +0.051 ns
   * - Power (workload)
     - 65.2 mW
     - 64.7 mW
     - 67.1 mW
   * - Static IR drop, worst rail
     - 0.21%
     - 0.28%
     - 0.29%
   * - Cell area
     - 785,940 um2
     - 795,424 um2
     - 795,438 um2
   * - Instances by the ECO counting rule
     - 38,710
     - 39,310
     - 5 resized (budget 1,179)
   * - Utilization
     - 52.03%
     - 52.27%
     - 52.27%

Spare cells
-----------

``make spares`` on the final base (``scripts/spare_report.py``):

.. code-block:: text

   sg13g2_a21oi_1     32    sg13g2_nor2_1      64
   sg13g2_buf_4       32    sg13g2_o21ai_1     32
   sg13g2_inv_2       32    sg13g2_sdfrbp_1    64
   sg13g2_mux2_1      64    sg13g2_xnor2_1     64
   sg13g2_nand2_1     64    sg13g2_xor2_1      32
   PASS count: 480 spare cells in 32 groups of 15, 192 tie cells, 0 spares in use
   spare cells in a 4 x 4 split of the die (433 x 578 um tiles, west to east)
     y 1732 to 2310 um     0     0    60    60
     y 1155 to 1732 um     0     0    60    60
     y  578 to 1155 um     0     0    60    60
     y    0 to  578 um     0     0    60    60
   PASS fixed: 672 cells FIRM or LOCKED and do-not-touch
   PASS ties: every input on a spare tie net of at most 8 loads, widest 28.5 um; every output open
   PASS keep-outs: none on 19 macros, blockages and fences

The groups stand in four columns at x = 1,013, 1,231, 1,439 and 1,608 um and
eight rows from y = 265 to 2,068 um; the two western columns of the die hold
the macro column and its channels.  ``doc/spares.png`` draws them.  The
tree stage, the repair stages and the ECO round moved, resized or removed no
spare (eco-check: ``PASS spares: 480 spares in the base, none touched, all
unchanged, fixed and tied``), and sign-off's equiv, structure, gatesim and
power checks passed with them in the netlist.

Clock tree
----------

The tree stage ended with the axi_clk registers at 2.575 ns against clk's
2.556 ns on its estimate, and the macro leads at 0.919 to 1.145 ns.  Global
routing's antenna repair put one diode on a clock net
(``ANTENNA_48 taken off macro_clock_spur_0_2``); the net then met the rules
with jumpers.  On sign-off's SPEF (``make clock-tree``):

.. code-block:: text

   mode   corner  clock     min    mean   max    skew   lead          port_off fanout
   func   slow    clk       2.520  2.677  2.904  0.385  0.924..1.282  0.099    8 PASS
   func   slow    axi_clk   2.567  2.582  2.629  0.062  -             0.099    8 PASS
   func   fast    clk       1.064  1.176  1.306  0.242  0.444..0.584  0.070    8 PASS
   func   fast    axi_clk   1.123  1.134  1.154  0.031  -             0.070    8 PASS
   shift  slow    test_clk  2.891  3.047  3.276  0.385  0.923..1.281  0.101    8 PASS
   shift  fast    test_clk  1.181  1.293  1.424  0.242  0.443..0.583  0.070    8 PASS
   PASS antenna diodes: 0 on clock nets, none allowed
   PASS clock net limits: 0 of 1776 nets over Liberty's capacitance, slew or fanout limit
   PASS axi_clk mean: -0.095 ns from the clk mean, band 0.15 ns

The check passes, but with little room.  The axi_clk mean moved 0.114 ns
against clk's from the estimate to the routed wires (run 23: 0.053 ns the
other way), because the leaf nets are estimated on Metal4 and Metal5 and
routed on the signal layers.  The macro leads sit 0.023 ns inside the lower
and 0.018 ns inside the upper end of their band.

Routed repair
-------------

The first repair stage read +0.018 ns of setup and -0.012 ns of hold before
repair and +0.215 ns and +0.064 ns on its routed, extracted wires after its
incremental route (218 cells added, resized or moved).  The second stage
touched 14 cells and ended at +0.215 ns and +0.066 ns, above its targets of
0.15 and 0.02 ns in one pass.  Sign-off read +0.217 ns and +0.051 ns.

Correlation
-----------

``make correlate`` timed sign-off's worst 20 setup and 20 hold endpoints of
the base in the flow, on the flow's extraction scaled by 1.12 (slow) and
0.945 (fast).  ``diff`` is the flow's slack less sign-off's, and ``fit`` the
factor at which the flow's slack would equal sign-off's:

.. code-block:: text

   corner check endpoint                                                    signoff  nominal   scaled    diff    fit
   slow   setup u_crc.partial[95]/D                                   0.217    0.541    0.215  -0.002  1.119
   slow   setup u_crc.partial[127]/D                                  0.280    0.596    0.274  -0.006  1.118
   slow   setup u_chain_port.chain_si[254]/D                      0.292    0.802    0.281  -0.011  1.117
   slow   setup u_crc.partial[103]/D                                  0.331    0.633    0.328  -0.002  1.119
   slow   setup u_crc.partial[107]/D                                  0.350    0.669    0.349  -0.001  1.120
   slow   setup u_memory.g_check[1].write_data[12]/D                  0.354    0.653    0.347  -0.007  1.117
   slow   setup u_crc.partial[116]/D                                  0.393    0.712    0.388  -0.005  1.118
   slow   setup u_crc.partial[119]/D                                  0.393    0.700    0.389  -0.005  1.118
   slow   setup u_sequencer.expected[17]/D                          0.421    0.658    0.416  -0.004  1.118
   slow   setup u_sequencer.expected[35]/D                          0.424    0.661    0.419  -0.005  1.118
   slow   setup u_sequencer.expected[6]/D                           0.426    0.662    0.421  -0.004  1.118
   slow   setup u_sequencer.expected[7]/D                           0.426    0.662    0.421  -0.004  1.118
   slow   setup u_sequencer.expected[3]/D                           0.427    0.664    0.423  -0.004  1.118
   slow   setup u_sequencer.expected[41]/D                          0.428    0.664    0.423  -0.005  1.118
   slow   setup u_sequencer.expected[40]/D                          0.428    0.664    0.423  -0.005  1.118
   slow   setup u_sequencer.expected[42]/D                          0.433    0.669    0.428  -0.005  1.118
   slow   setup u_unpack.g_word[1].uncorrectable_flag/D               0.442    0.782    0.434  -0.009  1.117
   slow   setup u_chain_port.chain_si[250]/D                      0.463    0.776    0.456  -0.007  1.117
   slow   setup u_memory.g_check[1].write_data[15]/D                  0.466    0.826    0.462  -0.005  1.118
   slow   setup u_crc.partial[96]/D                                   0.477    0.765    0.473  -0.004  1.118
   fast   hold  u_memory.g_data[5].write_register[16]/SCD             0.051    0.026    0.077   0.026  0.973
   fast   hold  u_memory.g_data[5].write_register[28]/SCD             0.058    0.036    0.083   0.025  0.974
   fast   hold  u_memory.g_channel[7].address_copy[6]/SCD           0.060    0.077    0.067   0.007  0.908
   fast   hold  u_memory.g_data[5].write_register[6]/SCD              0.061    0.052    0.090   0.029  0.988
   fast   hold  u_memory.g_data[5].write_register[7]/SCD              0.062    0.053    0.092   0.030  0.988
   fast   hold  u_memory.g_data[5].write_register[29]/SCD             0.064    0.043    0.088   0.025  0.975
   fast   hold  u_memory.g_channel[7].address_copy[3]/SCD           0.065    0.082    0.071   0.006  0.914
   fast   hold  u_sequencer.pipe_bank[2]/SCD                          0.067    0.084    0.066  -0.001  0.949
   fast   hold  u_memory.g_channel[6].address_copy[6]/SCD           0.070    0.089    0.071   0.001  0.942
   fast   hold  u_sequencer.expected[68]/SCD                        0.072    0.095    0.071  -0.000  0.946
   fast   hold  u_sequencer.row_from_port[4]/SCD                    0.073    0.099    0.069  -0.004  0.952
   fast   hold  u_unpack.g_word[7].held[31]/SCD                       0.074    0.077    0.073  -0.001  0.956
   fast   hold  u_memory.g_data[2].write_register[32]/SCD             0.074    0.054    0.095   0.021  0.973
   fast   hold  u_memory.g_data[2].write_register[15]/SCD             0.076    0.053    0.097   0.021  0.971
   fast   hold  u_memory.g_check[0].read_register[30]/SCD             0.077    0.080    0.084   0.008  1.041
   fast   hold  u_memory.g_check[1].read_register[33]/SCD             0.077    0.075    0.081   0.004  0.975
   fast   hold  u_memory.g_check[0].read_register[13]/SCD             0.077    0.079    0.082   0.005  1.029
   fast   hold  u_unpack.g_word[4].held[0]/SCD                        0.079    0.078    0.080   0.002  0.990
   fast   hold  u_chain_port.chain_si[211]/SCD                    0.079    0.102    0.072  -0.007  0.957
   fast   hold  u_unpack.g_word[7].held[47]/SCD                       0.081    0.085    0.081   0.000  0.943
   correlate_slack: slow at x1.120: flow minus sign-off mean -0.005 ns, from -0.011 to -0.001 ns; fitted scale median 1.118 over 20 endpoints, from 1.117 to 1.120
   correlate_slack: fast at x0.945: flow minus sign-off mean +0.010 ns, from -0.007 to +0.030 ns; fitted scale median 0.972 over 20 endpoints, from 0.908 to 1.041

Setup agrees within 11 ps, the flow slightly pessimistic.  The largest
difference, +0.030 ns of hold at u_memory.g_data[5].write_register[7]/SCD,
comes from the fast corner's factor: that endpoint fits 0.988 against the
flow's 0.945, so the flow times the wires of these channel scan paths about
4% faster than sign-off does, and the five write registers of channel 5 read
0.025 to 0.030 ns optimistic.  The flow repairs hold to 0.08 ns, which
covers it; sign-off read +0.051 ns.

ECO round 1 at 7.25 ns
----------------------

``scripts/clock_cost.tcl`` at 7.25 ns on this base (sign-off's slow SPEF,
worst 50 paths) gives the round's path list: one endpoint fails, and 36 of
the 50 lose more than 0.1 ns to the tree, most of them the paths whose clocks
part at the root buffer (about 0.21 ns of derate):

.. code-block:: text

   slack   launch capture credit  skew   derate cost   endpoint
   -0.053  2.783  2.548   0.064  -0.039  0.209  0.171  u_crc.partial[95]
    0.010  2.802  2.584   0.064  -0.058  0.212  0.154  u_crc.partial[127]
    0.022  2.795  2.519   0.181   0.003  0.091  0.094  u_chain_port.chain_si[254]
    0.061  2.802  2.570   0.064  -0.043  0.212  0.168  u_crc.partial[103]
    0.080  2.802  2.588   0.064  -0.063  0.212  0.150  u_crc.partial[107]
    0.084  2.764  2.483   0.064   0.012  0.205  0.217  u_memory.g_check[1].write_data[12]

These are the same kind of paths as on release 1.0's base (the CRC fold from
the sequencer, the chain port and the check macro's write data), so the
round was planned again as it stands: ``eco/round_1.tcl`` sizes on the
extracted wires to 0.08 ns and leaves buffering out.  Its log:

.. code-block:: text

   eco: before round 1: setup slow WNS -0.055 ns TNS -0.055 ns, hold fast WNS 0.066 ns
   eco: after sizing pass 1, on the extracted wires: setup slow WNS 0.146 ns
   eco: touched 5 cells (0 added, 0 removed, 5 resized, 0 moved, 0 rewired)

Sign-off read +0.151 ns.  Its frozen check counted 5 resized and 2 moved
cells; eco-check counts the same 2 (``_45910_``, ``place16424``) as resized
cells that the legalizer shifted by a site, once each.  Release 1.0's single
moved cell (``place15595`` in run 23) had the same cause: a cell that grows by
one site moves into the freed fill gap beside it, and sign-off counts any
start cell whose place changed as moved.

Repeat
------

Run 27 built the same commit in a second clone, at the same time and thread
counts.  Compared file by file with run 26, every database of the base
(``3_3_place_gp.odb`` through ``5_5_repair.odb`` and ``6_final.odb``) and of
the ECO revision (``eco_round_1.odb``, ``6_final.odb``, ``6_final.v``,
``6_final.def``) was identical, and the logs of synthesis, floorplan and
placement differed only in times and paths.  The two ``6_final.gds`` files
differed in their dates.

With four sign-off runs at once the machine ran out of memory: the kernel
stopped run 27's ECO sign-off, and run 27's base sign-off was then stopped at
its DRC so that run 26 could finish.  Run 27's parasitics were extracted by
``signoff run signoff/<name>.toml --only parasitics`` (its own --out, 4
cores) for both revisions, and ``make handoff`` wrote and read back its views.
Both manifests equal run 26's line for line: GDS, LEF, netlist, SPEF at three
corners, the SDC of both modes and the six Liberty models.  Run 27 therefore
shows the views repeating, but it did not reach a sign-off verdict of its own.

Not checked
-----------

- The release bars (``--release``) did not run on these builds; the record
  check and the manifest comparison belong to the release run.
- Density was not checked, and the block holds no fill.
