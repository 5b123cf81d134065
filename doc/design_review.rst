Brno-IST design review
======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan.  They worked concrete cases through it and reported
each fault that they could show with a failing case.  Findings R1 to R8 come
from the first review, which covered ordinary operation, limits and mode
changes, and the budgets.  C1 to C3 come from a second review of the plan.
D1 to D13 come from a review of the changed plan (four-phase handshakes,
settings latched at the start, synchronous clears of the handshake), which had
only the requirements, the specification and the interface.  S1 to S10
come from a review of the select copies (a change of the sequencer, pack and
CRC units), which had only the requirements, the changed unit table and the
changed RTL; they are listed in their own table below.
The fixes are in *Brno-IST interface* and *Brno-IST specification*, and each
row names the runs that cover it.  A bench run is named by its plusargs
(``+test=...``), and a flow run by the title of its run record.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With P = 0 the restore began right after the save.  At L = 767 a
       restore read and a save write then met on one edge of a single-port
       macro, for L of 8 or less a row was read before it was written, and
       the single CRC unit had to fold the last save slice and the first
       restore slice on the same edge.
     - high
     - A drain phase with chain_se low for P = 0, and the first restore read
       held back until the last save write is in and the saved CRC is
       latched.
     - ``+test=p0`` (L = 1, 2, 3, 8 and 767, with R0 checked at Q+L+6), and
       the RTL assertion that no macro is read and written on one edge, which
       every bench run carries
   * - R2
     - After one AXI write, rst_n pulsed alone cleared the main side's copy of
       the request toggle but not the AXI side's, so the last access, possibly
       a start, was performed again after the reset.  axi_rst_n pulsed alone
       made the main side perform an access that the master never issued.
     - high
     - The handshake registers of both sides are cleared when either reset is
       asserted, and a transfer in flight when the main domain enters reset
       is answered with SLVERR.
     - ``+test=reset_main`` and ``+test=reset_axi``, with each reset alone
       swept over every cycle of a write and a read between the clocks
   * - R3
     - Each raw reset reached logic of the other clock (the AXI ready logic,
       and the main-side readers of the request) at any moment, through no
       synchronizer.
     - high
     - Each domain synchronizes the other domain's reset, the crossing logic
       is reset by both, and the reset crossings are declared in the sign-off
       configuration.
     - the sign-off crossings check, ``+test=reset_main``,
       ``+test=reset_axi`` and ``+test=reset_both``
   * - R4
     - A column of all 14 macros left seven pin channels of about 65 um in a
       2,220 um core.  About 270 wires cross a channel's mouth, against 200
       to 236 free tracks on Metal3 and Metal5 under a TopMetal1 strap, and
       Metal5 over a macro cannot reach that macro's pins.
     - high
     - The check macros move to the south and north ends of the east region.
       Six channels remain, each sized from the wires at its mouth less the
       tracks under the grid's via stacks (at least 29 rows).
     - *Channel fences* (no overflow), and *Routed base at the 52% outline*
       (no overflow, with the congestion map)
   * - R5
     - With P = 1 a capture_ack that never came left quiesce_req high for
       good, with the pair holding a test pattern and its state only in the
       save memory.  A quiesce_ack that never came hung the run in the same
       way.
     - medium
     - Programmable timeouts on both acknowledges.  A capture timeout
       restores the saved image before it raises fault.
     - ``+test=timeouts`` (quiesce_ack withheld, capture_ack withheld at
       the first and the second capture, each restore checked)
   * - R6
     - With ROW_BITS = 512 and L = 600, slice 512 wrapped onto row 0, so the
       restore shifted slices 512 and 513 into the places of slices 0 and 1
       and the state was lost.
     - medium
     - L runs from 1 to ROW_BITS.  A start with L out of range, or while a
       run is busy, is refused with an error status before quiesce_req rises.
     - ``+test=refuse`` (L = 0, ROW_BITS + 1 and 2047, a start while busy),
       and ``+test=row512 +row_bits=512`` of the 512-bit build in
       ``tests/row512.sh`` (L = 513)
   * - R7
     - The plan quoted 1.05 ns for A_DIN hold at the slow corner, but the
       Liberty tables reach 1.2 ns.  With 0.05 ns of uncertainty and the 5%
       derate on long clock branches, a macro clock lead of 0.8 ns left each
       write-data pin about 0.1 to 0.2 ns short.
     - medium
     - The macros are clocked about 1.1 ns ahead at the slow corner, the
       hold budget is stated after derate, and delay cells go only on pins
       that are still short.
     - *Clock tree with the macro lead* (lead of 1.014 to 1.245 ns),
       *Routed base at the 52% outline* (the first routed hold, 31 misses at
       the fast corner), and *Repaired base with
       corner-scaled extraction* (hold met at every corner, lead measured in
       both modes at both corners)
   * - R8
     - The read-path budget took 0.1 ns for the read register's setup and
       the whole clock lead.  sg13g2_sdfrbp_1 needs about 0.3 ns and the
       derate takes part of the lead, so the budget was about 0.4 ns too
       good at 7.25 ns.
     - medium
     - The budget uses the Liberty setup (0.31 ns) and the lead after derate
       (0.90 ns).
     - *Placement at 7.52 ns within budget* (placed timing at 7.52 ns and
       at 7.25 ns), and *Repaired base with corner-scaled extraction*
       (setup at 7.25 ns on the routed base)
   * - C1
     - Resetting one domain alone faked a transfer across the toggle
       handshake.  After an odd number of transfers both toggles are 1, and
       axi_rst_n clearing the request at once made the main side see a
       request that nobody made.  With a write pending, rst_n clearing the
       acknowledge at once made the toggles equal, and the AXI side returned
       OKAY for a write that was lost.  An asynchronous clear also changes a
       toggle at any moment against the clock that samples it, which can
       leave the receiver metastable.
     - high
     - The crossing registers have no asynchronous reset.  Each side first
       blocks its handshake input and clears its toggle and payload
       synchronously, in its own clock, only once the other side is blocked.
       Both clears end before either side unblocks.
     - ``+test=reset_main``, ``+test=reset_axi`` and ``+test=reset_both``
       (16 clk cycles, from random start states, in mid-run, in mid-traffic
       and swept over every cycle of a transfer, each with an access in the
       first cycle after), and the sign-off crossings check
   * - C2
     - A late acknowledge was taken as the answer to a new request.  After a
       timeout the old acknowledge rises at last, and a retry that finds it
       high goes on at once, so the block shifts a pair that is still
       running.
     - high
     - Both handshakes are four-phase.  A request rises only after its
       acknowledge has been sampled low, the answer is the first high level
       sampled after the request rose, and the partner holds the acknowledge
       until it sees the request fall.
     - ``+test=handshake`` (quiesce_ack still high at a new start and
       through a quiesce timeout, capture_ack slow to fall with L = 5), and
       ``+test=timeouts`` (acknowledges one edge after their timeouts)
   * - C3
     - A configuration write during a run changed the running run.  L
       written from 768 to 512 in mid-run made the restore shift 512 slices
       of a 768-slice save, and the state was lost.
     - medium
     - Every run setting is latched at the accepted start.  A write while
       busy is stored and takes effect at the next accepted start.
     - ``+test=refuse`` (L = 0, 512 and 5 written during a run of L = 768,
       which still restores 768 slices, and every setting rewritten while a
       run waits for quiesce_ack)
   * - D1
     - A main reset that fell just before the main side performed an access left the register file in reset while the acknowledge still flipped, so a lost write was answered OKAY.
     - high
     - The main side answers each access three clk cycles after performing it, and answers SLVERR if it has seen its own reset in that time.
     - ``+test=reset_main`` and ``+test=reset_both``, with the reset swept over every cycle of a transfer
   * - D2
     - The AXI slave's readies were cleared asynchronously by axi_rst_n and fed the load of the request registers, which have no asynchronous reset, so a request could be issued from a metastable held flag.
     - medium
     - axi_rst_n is synchronized into the AXI domain, assertion included, and every AXI register is cleared synchronously within three axi_clk cycles.
     - ``+test=reset_axi``, and the sign-off crossings check
   * - D3
     - With P of 1 or more and a capture acknowledge in the next cycle, the first restore read could meet the last save write, because the capture wait was taken to give the gap.
     - medium
     - The first restore read waits for the last save write and the saved CRC for every P (R0 at least Q+L+4).
     - RTL assertion that the first read follows the last write, ``+test=handshake`` with fast acknowledges
   * - D4
     - A stale acknowledge could be read as the answer under the timeout rule, and the edges of the timeouts were not fixed, so a bench could not predict pass or fault at the limit.
     - medium
     - The answer is the first acknowledge sampled high while the request is high, and the timeout edges are fixed (S+T+1 answers, S+T+2 faults).
     - ``+test=timeouts`` (acknowledges at S+T+1 and C+T+1 taken, one edge later timed out)
   * - D5
     - A clock controller that pulsed the capture clock after a capture timeout could shift the pair during the restore.
     - medium
     - The interface obliges the clock controller to drop a capture whose request falls before its acknowledge.
     - the cluster model of the bench, which keeps that rule, ``+test=timeouts``
   * - D6
     - The specification's table let the main side take the request again before both clears had ended after an AXI reset, which repeats a stale START.
     - medium
     - The main side stays blocked until its acknowledge clear has ended, and the AXI side's clear ends before that.
     - ``+test=reset_axi``
   * - D7
     - The stage counts of the reset handshake were missing, so the 16-cycle minimum length was not shown to be enough.
     - low
     - The counts and margins are derived in the specification, section Resets; 10 clk cycles are needed.
     - ``+test=reset_both`` at 16 clk cycles
   * - D8
     - rst_n clears chain_se, chain_si and quiesce_req asynchronously, and quiesce_req falling with neither core_release nor fault had no meaning.
     - medium
     - The interface states that the main-domain outputs fall at once and that such a fall means an abandoned run with the chain state undefined.
     - ``+test=reset_main`` (mid-run reset)
   * - D9
     - A start with L out of range while busy could set either refusal bit.
     - low
     - Busy takes priority and sets REFUSED_BUSY alone.
     - ``+test=refuse``
   * - D10
     - Whether SAVED_CRC and RESTORED_CRC were cleared at a start, and whether the fold restarts before the restore, was open.
     - low
     - The fold restarts before the save and the restore, and both registers keep their values until latched.
     - ``+test=timeouts`` and ``+test=handshake`` (CRC registers after a quiesce timeout)
   * - D11
     - The outcome of a write with only one channel held when the main reset is seen, and the ready rule after a reset, were not given.
     - low
     - Such a write waits and completes after the reset, and the readies are low until the port is ready.
     - ``+test=reset_main``
   * - D12
     - A write to a read-only register had no stated response.
     - low
     - It is answered OKAY and changes nothing.
     - ``+test=registers``
   * - D13
     - At the fast corner one delay cell is not enough for a chain_so port register clocked 0.15 ns after the mean.
     - low
     - Hold repair of the flow inserts what is needed, and the specification budgets two delay cells.
     - *Routed base at the 52% outline* (31 hold misses at the fast corner,
       the worst -0.056 ns at a chain_so port register), and *Repaired base
       with corner-scaled extraction* (hold met at every corner)


Select copies
-------------

The review read the changed units, proved each copy equal to its original in
a miter of the sequencer at ROW_BITS of 768 and 512 (induction of length 1),
linted both sizes and synthesized the sequencer alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Each copy has the D input, clock, reset and reset value of its
       original, so it equals the original on every edge, at reset and at
       its release, at both row widths.
     - none
     - None needed.  The sequencer miter of ``make prove-mutants`` compares
       the copies as sequencer outputs.
     - the review's miter; ``make prove-mutants``
   * - S2
     - The keep attribute kept the copies apart from each other but not from
       their originals.  save_valid merged into one fold copy, which then
       carried save_valid's other loads across the die again.
     - medium
     - save_valid, restore_valid and slice_bank stand in a kept block of
       their own.  The synthesized netlist of run 19 keeps all 33 registers
       (3 bank bits, 2 valid bits, 12 port, 8 pack and 8 fold selects).
     - synthesis of the sequencer with read_slang and ``opt_merge
       -share_all``; the flow's netlist of run 19
   * - S3
     - The pack selects of the last place were constant 0 and unread: four
       registers that replace nothing, which synthesis drops and mutants can't
       reach.
     - medium
     - The last place has no pack select.
     - the bench (``+test=workload`` and the rest); ``tests/row512.sh``
   * - S4
     - slice_bank's top bit became unused in the pack unit (a lint warning).
     - low
     - The pack unit takes only the bank bits that it uses.
     - Verilator lint of the sequencer and the pack unit
   * - S5
     - A mutant of a copy's reset value can't be seen, because the first edge
       after reset reloads it before any write.  The same holds for
       slice_bank's reset value.
     - low
     - None in the design.  Such a survivor is answered by a proof, as
       tests/formal/mutants.rst describes.
     - both mutant draws of the sign-off command
   * - S6
     - The base rebuilt with the copies has a new netlist, so an ECO round
       and equivalence result of an older base no longer apply.
     - medium
     - The ECO rounds run again on the new base, and its netlist is frozen
       anew.
     - runs/eco_rounds.csv
   * - S7
     - The copies become scan flops and lengthen the chains by about 28
       flops.  No X appears after reset.
     - low
     - None needed: the chain check counts chains and stitching, not
       lengths.
     - ``make check-floorplan``; ``make scan-sim``
   * - S8
     - The bank count now feeds about 20 copies near their loads.
     - low
     - None needed: no path from the count to a copy is among the worst
       setup paths of the clk group that run 19's sign-off reports at
       7.52 ns (the worst is +0.041 ns, into the CRC partial sums).
     - run 19's sign-off paths
   * - S9
     - The plan's load counts for slice_bank are rough.
     - low
     - None needed.
     -
   * - S10
     - The plan text left out restore_valid, the constant pack selects and
       the originals that remain.
     - low
     - The specification names restore_valid and the originals, and drops
       the last place's pack select.
     - *Brno-IST specification*, "Units"



Spare cells and clock layers
----------------------------

The base layers of release 1.1 add the spare cells and route the clock trunks
on fixed layers.  A review of that change had only the requirements, the
changed specification and the scripts that add the spares and the clock
layers, and reasoned its cases from them without running anything.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Read literally, the "connected" rule counts every spare, since each
       has supply pins on nets that no tie drives.
     - high
     - The rule names signal pins only, as ``scripts/check_eco.py`` already
       counted them (supply pins are skipped).
     - *Brno-IST specification*, "Instance budget"; ``make eco-check`` on
       the first build of release 1.1 (0 connected)
   * - P2
     - A fix that uses spares changes the function, and the ECO revision is
       proved equivalent to the frozen netlist, so it can't be a round.
     - medium
     - A fix with spares makes a new base revision: RTL changed, netlist
       proved against it, base signed off again, rounds redone.
     - *Brno-IST specification*, "Using a spare"
   * - P3
     - The requirements ask that every cell serve the function, and spares
       serve none until a fix connects them.
     - medium
     - Not changed.  The rule is read as one of the RTL, which holds no
       spare.  The spares are added by the flow at placement for metal-only
       fixes, as the specification's "Spare cells" section states.  No
       waiver is recorded.
     -
   * - P4
     - A spare flop has no clock that it can join, because the leaves are
       built up to the fanout limit of 8.
     - medium
     - The group's buffer is connected as a leaf of its own from a trunk net
       below the limit, and the clock-tree check is run again.  Not tried on
       a database.
     - *Brno-IST specification*, "Using a spare"
   * - P5
     - The channels, which hold 30.2% of the cell area, have no spares.
     - medium
     - Not changed.  The channels' fences are exclusive and their mouths
       crowded.  A fix to channel logic uses the group nearest to the mouth.
     - *Brno-IST specification*, "Using a spare"
   * - P6
     - test_clk gets no buffer of the flow's own at its pin, and its nets are
       signal nets in OpenDB, so the flow's diode rule does not cover them.
     - medium
     - Open.  The port buffer that the flow's floorplan stage puts on every
       input drives test_clk's 1 mm wire, and the own clock-tree check, which
       walks the test_clk tree in the shift mode, fails on a diode there.
     - ``make clock-tree`` (shift mode) on the first build of release 1.1
   * - P7
     - The sizing fallback for clock antennas takes only buffer sinks, and
       it runs after the balance trims without trimming again.
     - medium
     - Open for the trim.  A clock gate or register sink over 80 um from its
       net's driver now gets an sg13g2_buf_8 in front of it when jumpers and
       sizing leave the net breaking the rules; it adds about 0.04 ns to
       that branch, which nothing trims again.  A clock net that is still
       not protected stops the global route stage (FLW-941), and any diode
       on a clock net stops it (FLW-940), so no such build goes on.  The
       clock-tree check after sign-off judges the balance on the routed
       wires.
     - the global route stage's log; ``make clock-tree``
   * - P8
     - The ECO rounds do not read the clock layer rule.
     - low
     - Open.  The rounds size data cells only, and the incremental route
       fails on a diode on a clock net.
     - ``flow/incremental_route.tcl``
   * - P9
     - The tree stage estimates leaf nets on Metal4 and Metal5, while the
       router keeps them on the signal layers.
     - low
     - The macro lead aims at 1.0 ns and the port register trim starts at
       0.08 ns early, which leave room for the routed register mean to come
       0.12 ns later than the estimate (run 25).  The estimate itself is
       unchanged.
     - ``make clock-tree`` on sign-off's SPEF
   * - P10
     - The plan put the clock mux at the west end of the pin channel, and
       also 1 mm from the pins.
     - low
     - The mux stands at the channel's east mouth, about 990 um east of the
       clock pins.
     - *Brno-IST specification*, "Clock tree"
   * - P11
     - The base instance count was given for run 14 and for release 1.0.
     - low
     - One figure, release 1.0's 38,710, stands in the budget rule.
     - *Brno-IST specification*, "Instance budget"
   * - P12
     - A logic cell whose input moves onto a spare's output fits no kind of
       the counting rule.
     - low
     - A kind "reconnected" counts it, in the rule and in
       ``scripts/check_eco.py``.
     - ``make eco-check ECO_CASE=tests/cases/eco_load_reconnected.tcl``
