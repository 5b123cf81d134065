ECO round 1 on the signed-off base
==================================

Round 1 of the 138 MHz revision ran on run 21's routed database, the
signed-off base, in the checkout of run 21 (``make eco-final``, then ``make
eco-signoff``).  The base's 7.25 ns path list had one failing endpoint,
u_crc.partial[103] at -0.064 ns, behind the fold copy's chain of
sg13g2_buf_1, so the round sizes.

First attempt
-------------

The round as it stood (``repair_timing`` with sizing, pin swaps and
cloning, on the extracted wires with placed-length estimates for changed
nets) read -0.067 ns before and +0.159 ns after, with 3 buffers resized
and 13 cells rewired.  Sign-off read -0.081 ns on the same endpoint, worse
than the base.  Three pin swaps on the worst path alone had moved it from
-0.067 to +0.045 ns in the resizer's own timing.  A swapped or resized
cell's nets lose their extracted wires and are timed on an estimate of
their placed length, which has neither the router's detours nor the slow
corner's factor of 1.12, so the gain was the estimate's and not the
cell's.  The attempt was stopped after slack had failed; frozen, equiv,
electrical and 17 other checks had passed.

Second attempt
--------------

``eco/round_1.tcl`` now sizes only, which keeps every wire, and reads the
extracted wires again after each sizing pass, so that each pass is judged
on routed wires.  Pin swaps, cloning, buffering and buffer removal are left
out.  One pass reached its target:

.. code-block:: text

   eco: before round 1: setup slow WNS -0.067 ns TNS -0.067 ns, hold fast WNS 0.023 ns TNS 0.000 ns
   eco: after sizing pass 1, on the extracted wires: setup slow WNS 0.137 ns TNS 0.000 ns, hold fast WNS 0.023 ns
   eco: touched 5 cells (0 added, 0 removed, 5 resized, 0 moved, 0 rewired)
   incremental_route: 10 touched nets

.. list-table::
   :header-rows: 1

   * - Instance
     - Before
     - After
   * - place15597 (fold copy fanout, worst path)
     - sg13g2_buf_1
     - sg13g2_buf_2
   * - place15605
     - sg13g2_buf_1
     - sg13g2_buf_2
   * - place16325
     - sg13g2_buf_1
     - sg13g2_buf_2
   * - place13781
     - sg13g2_buf_1
     - sg13g2_buf_2
   * - place13823
     - sg13g2_buf_2
     - sg13g2_buf_4

The hold repair that follows found the fast corner at +0.023 ns, below its
0.03 ns margin, and changed nothing.  Sign-off read setup +0.163 ns at
7.25 ns, 26 ps above the round's own figure.

Sign-off
--------

``make eco-signoff`` ran the eco variant of the sign-off configuration
(``signoff/brno_ist_eco.toml``, 7.25 ns and 14.5 ns, compared with run 21's
database) on the revision: SIGNOFF PASS with 29 checks, frozen and equiv
among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 21, 7.25 ns path list)
     - Revision, round 1
   * - Setup WNS, slow corner
     - -0.064 ns, TNS -0.064 ns, 1 endpoint
     - +0.163 ns, TNS 0
   * - Hold WNS, fast corner
     - +0.023 ns
     - +0.023 ns
   * - Cells touched (budget 1,166, 3% of 38,867)
     - none
     - 5 resized
   * - Static drop, VSS / VDD
     - 0.26% / 0.15%
     - 0.27% / 0.15%
   * - Power on the workload
     - 65.5 mW at 7.52 ns
     - 68.0 mW at 7.25 ns

``make eco-check`` passed: the 14 macros in their base place and
orientation, the 41,339 special wire shapes of the grid unchanged, and 5 of
38,867 base instances touched.  The revision's worst paths are still the
fold copies' paths into the CRC partial sums (+0.163 ns at
u_crc.partial[103]) and the inject select (+0.183 ns).  The hand-off views
of the revision passed their read-back (``runs/handoff_eco.manifest``).

The project's own checks at 7.25 ns (``make eco-signoff-checks``) gave the
same results as the base's: scan-sim, xsim and xsim-netlist passed, and
check-final and clock-tree failed on the frozen tree's ``delaynet_17_clk``
(24 loads, 16 of them antenna diodes, against the fanout limit of 8).
prove-mutants, which reads only the RTL and ran the proofs of commit
2da6d14 in this checkout, again had no verdict within 1800 s on the bad
input ``formal_unpack_gate_last_slice``.  The first attempt's hold figure
was not kept, since its sign-off run was stopped and its log replaced.

As a trial of the release bars, not the release run, ``signoff run --release``
on the existing outputs in the same checkout passed for both revisions:
``SIGNOFF PASS brno_ist: 29 passed`` and ``SIGNOFF PASS brno_ist_eco: 30
passed``, with faults, levels and rebuilt not applicable and the lock not
compared (the checkout lay outside the project's folder).  The record check
found every main figure within 2% of ``runs/signoff.csv``.
