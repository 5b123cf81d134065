Select copies, stopped after the first repair pass
==================================================

Run 18 is ``make signoff`` on a clean clone of commit bf1279d at 8 threads:
the select copies in the sequencer and the buffers beside far-driven macro
outputs.  It was stopped during the second repair pass, because the first
pass had left setup at -0.441 ns on the flow's extraction.  No sign-off
check was run on it.  The paths below come from a session that read the
flow's extraction of ``5_3_fillcell.odb`` (corner factors 1.12 and 0.945).

.. list-table::
   :header-rows: 1

   * - Point of the flow
     - Setup WNS, slow
     - Run 17
   * - Detailed placement (estimate)
     - -0.54 ns
     - -1.40 ns
   * - End of the tree stage (estimate, after repair)
     - -0.049 ns
     - -0.108 ns
   * - Global route (estimate)
     - -0.27 ns
     - -0.33 ns
   * - Routed, before the repair stage
     - -0.468 ns
     - -0.392 ns
   * - After the first repair pass (routed)
     - -0.441 ns, hold +0.058 ns
     - -0.190 ns

The copies removed the slice_bank and save_valid paths of run 17, and the
macro output step found 19 nets beyond 150 um after the tree and none after
routing.  The worst endpoints moved to the CRC partial sums and the
expected-signature register:

.. code-block:: text

   u_crc.partial[103]/D            -0.47
   u_crc.partial[95]/D             -0.45
   u_crc.partial[56]/D             -0.31
   u_sequencer.expected[17]/D      -0.20   (and 5 more bits of expected)

   u_sequencer.fold_restore[3]/Q   0.33   3.42
   _52020_/Y (inv_1, fanout 7)     0.40   3.82
   place15599..15596 (4 x buf_1)   2.23   6.05
   _52589_.._52595_ (xnor2_1)      1.61   8.10
   _52596_/Y (xnor2_1, 140 fF)     1.55   9.65
   place13838/X (buf_2)            0.52  10.17

The last gate of the partial sum's XOR tree is an sg13g2_xnor2_1, the only
size of that cell, and it drove a 650 um wire to the register (1.83 ns
transition).  The fold copy reached its 64 loads through a chain of
sg13g2_buf_1 at about 0.6 ns a stage.  The expected register's load select
went through seven levels of sg13g2_buf_1.  The placement estimate had seen
the 112 fF wire (140 fF extracted), and passed the path, since the tree
stage repaired setup to 0 ns while the routed wires read 0.42 ns worse.  A
sample of 244 nets put the extracted wire capacitance 11% above the
estimate (14% on nets above 20 fF).  The repair of the routed database did
not recover it: it read -0.269 ns on its own timing and -0.441 ns once its
new nets were routed.

With a 1.0 ns limit, 5,089 pins of the routed database had a longer
transition, mostly chains of weak buffers and single-size gates on long
wires.

Changes for the next run
------------------------

- The tree stage repairs setup with a margin of 0.3 ns
  (``SETUP_SLACK_MARGIN`` in ``flow/cts.mk``), the gap between the estimate
  and the routed wires in runs 17 and 18.
- Before its last design repair, the tree stage holds every net to a 1.2 ns
  transition (``flow/cts_post.tcl``), so that a weak gate on a long wire
  gets a buffer; the limit returns to Liberty's afterwards.
