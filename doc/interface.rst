Brno-IST interface
==================

Brno-IST is seen from three sides: the cluster's lockstep core pair on the
east edge (scan chains, scan enable and the capture handshake), the core
pair's quiesce and release handshake on the west edge, and software through a
32-bit AXI4-Lite port on the north edge.  This document gives every port,
every register and every rule that a testbench needs.  The build parameter
ROW_BITS is 768 in the delivered build and may be 512; it is written as
ROW_BITS below.

Ports
-----

All times are in cycles of ``clk`` unless stated.  Outputs are driven from
registers, except ``dft_scan_out``, which comes from the last flop of each
scan chain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - main clock, 7.52 ns (7.25 ns in the ECO revision)
   * - axi_clk
     - in
     - 1
     -
     - AXI clock, clk divided by 2, rising edges aligned with clk
   * - test_clk
     - in
     - 1
     -
     - scan shift clock of the block's own chains, 40 ns
   * - rst_n
     - in
     - 1
     - async
     - main-domain reset, active low
   * - axi_rst_n
     - in
     - 1
     - async
     - AXI-domain reset, active low
   * - chain_so
     - in
     - 256
     - clk
     - outputs of the pair's scan chains, bit i from chain i
   * - chain_si
     - out
     - 256
     - clk
     - inputs of the pair's scan chains, bit i to chain i
   * - chain_se
     - out
     - 1
     - clk
     - scan enable of the pair's chains
   * - capture_req
     - out
     - 1
     - clk
     - capture request to the core's clock controller
   * - capture_ack
     - in
     - 1
     - clk
     - capture acknowledge from the core's clock controller
   * - quiesce_req
     - out
     - 1
     - clk
     - request to quiesce the core pair
   * - quiesce_ack
     - in
     - 1
     - clk
     - the pair is quiesced
   * - core_release
     - out
     - 1
     - clk
     - one-cycle pulse, the run passed and the pair may resume
   * - fault
     - out
     - 1
     - clk
     - the last run failed, cause in FAULT_CAUSE
   * - s_axi_awaddr, s_axi_awvalid, s_axi_awready
     - in, in, out
     - 12, 1, 1
     - axi_clk
     - write address channel
   * - s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - axi_clk
     - write data channel
   * - s_axi_bresp, s_axi_bvalid, s_axi_bready
     - out, out, in
     - 2, 1, 1
     - axi_clk
     - write response channel
   * - s_axi_araddr, s_axi_arvalid, s_axi_arready
     - in, in, out
     - 12, 1, 1
     - axi_clk
     - read address channel
   * - s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - axi_clk
     - read data channel
   * - dft_test_mode
     - in
     - 1
     - static
     - 1 selects test_clk for every register and holds the internal resets inactive
   * - dft_scan_en
     - in
     - 1
     - test_clk
     - shift enable of the block's own 16 scan chains
   * - dft_scan_in
     - in
     - 16
     - test_clk
     - scan inputs of the block's own chains
   * - dft_scan_out
     - out
     - 16
     - test_clk
     - scan outputs of the block's own chains, tied low in the RTL

In functional use ``dft_test_mode`` and ``dft_scan_en`` are 0.  The AXI
protection signals are not implemented.

Scan chains of the pair
-----------------------

Each of the 256 chains of the pair is taken as L flops long.  Position 0 is
next to ``chain_si``, and position L-1 drives ``chain_so``.  At every rising
edge of ``clk`` at which ``chain_se`` is 1, every chain shifts: position k
takes position k-1 and position 0 takes ``chain_si``.  Brno-IST samples
``chain_so`` at the same edge.

Slice s of a shift sequence is the 256-bit vector sampled from ``chain_so`` at
its s-th shift edge (s = 0 to L-1), or launched on ``chain_si`` for it.  Bit i
of a slice belongs to chain i.  The chains are first in, first out, so slice s
of the save is the bit at position L-1-s, and restoring slice s of the save as
slice s of the restore rebuilds the saved state exactly.

``chain_se`` and ``chain_si`` are launched by the same edge, so the value of
``chain_si`` seen by a shift edge is the one that belongs to that shift.  When
``chain_se`` is 0, ``chain_si`` holds its last value.

Handshakes
----------

Both handshakes are four-phase levels.  Brno-IST raises a request only after it
has sampled the acknowledge low, and the partner must hold the acknowledge
high until it has seen the request fall.  The acknowledge that answers a
request is the first high level sampled after the request has risen.

``quiesce_req`` rises after a start has been accepted and ``quiesce_ack`` has
been sampled low.  It stays high until the edge that raises ``core_release``
or ``fault``, and falls at that edge.  ``capture_req`` rises once for every
pattern, after the pattern's last shift and once ``capture_ack`` has been
sampled low.  It falls at the edge after the one that samples ``capture_ack``
high (A+1 in "Cycle ties").  Brno-IST
drives ``chain_se`` low for the whole capture.  While the main domain is in
reset both acknowledges are ignored.

A run
-----

Software writes CHAIN_LENGTH (L), PATTERN_COUNT (P), PRPG_SEED, the timeouts
and EXPECTED_SIGNATURE, then writes 1 to CTRL.START.  The start is checked in
the main domain: it is refused when L is 0 or above ROW_BITS, or when a run is
busy.  A start while busy sets STATUS.REFUSED_BUSY alone, whatever L is.  A
start with L out of range while idle sets STATUS.REFUSED_LENGTH.  A refused
start changes nothing else and raises no request.  An accepted start latches L, P,
PRPG_SEED, both timeouts, EXPECTED_SIGNATURE, INJECT_CTRL and INJECT_BITS for
the run, so that a later write to any of them affects only the next run.  It
also clears STATUS.DONE, STATUS.PASS, FAULT_CAUSE, ECC_COUNT and the ``fault``
output, sets STATUS.BUSY, loads the PRPG with the seed and the MISR with zero.
The CRC fold state is loaded with 0xFFFFFFFF, and its partial sums with zero,
before the first save slice and again before the first restore slice.
SAVED_CRC and RESTORED_CRC keep their values until they are latched at the end
of the save and of the restore, so a run that ends with a quiesce timeout
leaves both as the previous run left them.

The run then passes these phases without a stall.

.. list-table::
   :header-rows: 1

   * - Phase
     - chain_se
     - chain_si
     - chain_so goes to
     - Ends
   * - Quiesce
     - 0
     - held
     - not used
     - at the edge that samples quiesce_ack high
   * - Save
     - 1 for L cycles
     - PRPG slices of pattern 1
     - CRC and save memory
     - after the L-th shift
   * - Capture (P of 1 or more)
     - 0
     - held
     - not used
     - at the edge that samples capture_ack high
   * - Shift, patterns 2 to P
     - 1 for L cycles each
     - PRPG slices
     - MISR (responses 1 to P-1)
     - after the L-th shift, then a capture
   * - Drain (P = 0)
     - 0
     - held
     - not used
     - when the last save write and the saved CRC are in
   * - Restore
     - 1 for L cycles
     - save memory, corrected
     - MISR when P is 1 or more (response P)
     - after the L-th shift
   * - Check
     - 0
     - held
     - not used
     - core_release or fault

So P captures are requested in all.  With P = 0 the chains receive one PRPG
pattern, which the restore then replaces, and neither a capture nor a
signature compare takes place.

Cycle ties
~~~~~~~~~~

These relations hold exactly.  Edge numbers count rising edges of ``clk``.
The RTL asserts three of them: the last save write at edge Q+L+3, the first
restore read after it, and the rise of ``chain_se`` at edge R0+3.

* Let S be the edge that accepts the start.  For a CTRL.START write, S is the
  edge after the one that ends the cycle in which the write is performed.
  ``quiesce_req`` rises at edge
  S+1 if ``quiesce_ack`` is low at edge S, and otherwise at the edge after the
  first later edge that samples it low.
* Let Q be the first edge that samples ``quiesce_ack`` high while
  ``quiesce_req`` is high.  Both acknowledges are registered at the port, so
  ``chain_se`` rises at edge Q+1, and the save shift edges are Q+2 to Q+L+1.
* Let C be the edge that lowers ``chain_se`` before a capture.
  ``capture_req`` rises at edge C+1 if ``capture_ack`` is low at edge C, and
  otherwise at the edge after the first later edge that samples it low.  If A
  is the first edge that samples ``capture_ack`` high while ``capture_req`` is
  high, ``capture_req`` falls at edge A+1 and, for patterns 2 to P, ``chain_se``
  rises again at edge A+1.
* Row r of the save holds slices 3r, 3r+1 and 3r+2 (ROW_BITS = 768) or 2r and
  2r+1 (ROW_BITS = 512).  When L is not a multiple of the slices per row, the
  unused slice positions of the last row are written as zeros.
* The save memory samples the write of a row two edges after the edge that
  samples the row's last slice, or its last used slice for a partial last row
  (that is, its last save shift edge).  The last save write is therefore at
  edge Q+L+3, and the full save takes L+3 cycles, counted from Q.
* The first restore read is sampled by the save memory at edge R0.  With
  P = 0, R0 is Q+L+6.  With P of 1 or more, R0 is F+3, where F is the edge at
  which ``capture_req`` falls for the last capture (A+1 for an answer, C+T+2
  for a timeout).  R0 is thus at least Q+L+6 for every P, whatever the speed
  of ``capture_ack``, and follows the last save write and the latch of
  SAVED_CRC.  ``chain_se`` rises for the restore at edge R0+3, and the first
  restored slice is launched on ``chain_si`` at the same edge.
* Row r of the restore is read at edge R0 + 3r (768) or R0 + 2r (512).  Slice
  s is launched on ``chain_si`` at edge R0+3+s.  The last slice of a row thus
  reaches the pin five edges after its read (768) and four after it (512).
* The run ends with ``core_release`` or ``fault`` rising at most 12 edges
  after the last restore shift edge R0+3+L.  The full restore, counted from
  R0 to that edge, thus takes at most L+15 cycles.
* SAVED_CRC is latched at edge Q+L+3 and RESTORED_CRC at edge R0+L+4.
* STATUS.PHASE becomes 1 at S, 2 at Q+1, 3 at each edge C, 4 at A+1 before
  patterns 2 to P, 5 at Q+L+1 when P = 0, 6 at F (Q+L+4 when P = 0), 7 at
  R0+3+L and 0 at the edge that ends the run.

With L = 768 both counts stay within the 784 cycles of the specification.

Timeouts
~~~~~~~~

Let T be the timeout value latched for the run.  The quiesce timeout counts
from the accepted start S.  If ``quiesce_ack`` has been sampled high with
``quiesce_req`` high at any edge up to and including S+T+1, the save goes on.
Otherwise the edge S+T+2 ends the run with ``fault`` and cause
QUIESCE_TIMEOUT, with no shift, and ``quiesce_req`` falls at that edge.

The capture timeout counts from the edge C that lowered ``chain_se`` before the
capture.  If ``capture_ack`` has been sampled high with ``capture_req`` high at
any edge up to and including C+T+1, the capture is done.  Otherwise
``capture_req`` falls at edge C+T+2, no further pattern is shifted, and the
run goes on to the restore, because the saved image is still in the save
memory.  It then ends with ``fault``, with cause CAPTURE_TIMEOUT and no
signature compare.  The clock controller must drop a capture whose request
falls before its acknowledge, and must never pulse the pair's capture clock
after it has seen ``capture_req`` low.

An acknowledge that is still high from an earlier request is never taken as an
answer, because a request rises only after its acknowledge has been sampled
low.

Check
~~~~~

The check raises ``fault`` when any of these holds, and otherwise pulses
``core_release`` for one cycle:

* the CRC of the restored slices differs from the CRC of the saved slices
  (CRC_MISMATCH)
* P is 1 or more, no capture timed out, and the MISR differs from the latched
  expected signature (SIGNATURE_MISMATCH)
* a SEC-DED decoder reported an uncorrectable word during the restore
  (UNCORRECTABLE)
* a capture timed out (CAPTURE_TIMEOUT)

``fault`` stays high until the next accepted start or a main-domain reset.
``quiesce_req`` falls at the edge that raises ``core_release`` or ``fault``,
and STATUS.DONE sets at the same edge.  FAULT_CAUSE is written at the edge
that ends the run, with a bit set for every cause that holds.

Algorithms
----------

These definitions are those of the reference model, and a testbench can
compute every expected value from them.

CRC-32
  Polynomial 0x04C11DB7, not reflected, initial value 0xFFFFFFFF, no final
  XOR.  One slice is folded per shift as 256 message bits, bit 0 (chain 0)
  first.  The result equals a bit-serial CRC that shifts left and feeds
  ``crc[31] ^ bit`` back into the polynomial taps.  The save CRC folds the
  slices sampled from ``chain_so``, and the restore CRC folds the slices
  launched on ``chain_si``.

PRPG
  32-bit Galois LFSR for the polynomial x^32 + x^22 + x^2 + x + 1.  One step is
  ``next = (state << 1) ^ (state[31] ? 0x00400007 : 0)``, taken modulo 2^32.
  It is loaded with PRPG_SEED at the accepted start, and steps once for every
  PRPG slice launched, across patterns, without reloading.  A seed of zero
  gives all-zero patterns.

Phase shifter
  Chain i (g = i div 32, a = i mod 32) receives the XOR of state bits a,
  (a + 1 + g) mod 32 and (a + 9 + 2g) mod 32 of the PRPG state before its step.

MISR
  256-bit Galois MISR for x^256 + x^254 + x^251 + x^246 + 1.  For a response
  slice d, ``next[0] = m[255] ^ d[0]``, and for i = 1 to 255
  ``next[i] = m[i-1] ^ d[i] ^ (m[255] if i is 246, 251 or 254)``.  It folds
  every response slice in the order sampled, pattern by pattern.

SEC-DED
  (72,64) Hsiao code.  The column of data bit j (j = 0 to 55) is the j-th 8-bit
  value of weight 3 in ascending order (0x07, 0x0B, 0x0D, ...).  The column of
  data bit 56+i (i = 0 to 7) is 0xFF with bits i, i+1 and i+2 (mod 8) cleared.
  The column of check bit c is 1 << c.  Check bit c is the XOR of the data bits
  whose column has bit c set.  The decoder's syndrome is the stored check
  bits XOR the recomputed ones.  A zero syndrome is no error.  A syndrome equal
  to a data column flips that data bit, and one of weight 1 marks a check-bit
  error, and both count as corrected.  Any other syndrome is uncorrectable, and
  the data bits pass unchanged.

Save memory mapping
  Word w of a row (64 bits) is bits 64w to 64w+63 of the row, so bits 64j to
  64j+63 of slice k are word 4k+j.  Word w is stored at address r of data
  macro w.  Its eight check bits are stored in check macro A for chain groups
  0 and 1 (words 0, 4, 8, 1, 5, 9 in bits 0-7, 8-15, ... 40-47) and in check
  macro B for groups 2 and 3 (words 2, 6, 10, 3, 7, 11).  With ROW_BITS = 512
  the words are 0 to 7, and macro A holds words 0, 4, 1, 5 and B words 2, 6,
  3, 7 in bits 0 to 31.

Error injection
  When enabled for the run, INJECT_CTRL names a row and a word, and INJECT_BITS
  one or two bit positions of that word's 72-bit codeword (0 to 63 data, 64 to
  71 check bits 0 to 7).  The chosen bits are flipped in the write register of
  that row, after encoding, so that the restore corrects a single flip and
  reports two as uncorrectable.  With INJECT_CTRL.BEFORE_ENCODE set, data bit
  positions are flipped before the encoder, so the stored word is a valid
  codeword of wrong data and only the CRC check can find it.  Positions above
  71, or above 63 before the encoder, flip nothing, and so do a WORD beyond the
  row and a ROW that the save does not write.  A position named by both BIT_A
  and BIT_B is flipped once.

ECC counting
  The restore reads rows 0 to ceil(L/S)-1, where S is the number of slices per
  row (3, or 2 with ROW_BITS = 512), and never a row beyond them.  Every word of
  every row read is decoded and counted, the zero words of a partial last row
  included.  An uncorrectable word passes with its received data, so the
  restore CRC also differs when one of its data bits was flipped.

Registers
---------

The register file is in the main domain.  Addresses are byte addresses on the
12-bit AXI address, and bits 1:0 are ignored.  Every register is 32 bits wide,
and WSTRB selects the bytes written.  Reading or writing any address not in
this table returns SLVERR, reads 0 and changes nothing.  Unlisted bits of a
listed register read 0 and ignore writes.  A write to a read-only register
is answered OKAY and changes nothing, and a read of CTRL returns 0 with OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x49535401
     - block identity and version
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] START: writing 1 requests a run. Reads 0.
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - [0] BUSY (RO), [1] DONE (W1C), [2] PASS (RO), [3] FAULT (RO, the fault
       output), [4] REFUSED_LENGTH (W1C), [5] REFUSED_BUSY (W1C), [10:8] PHASE
       (RO: 0 idle, 1 quiesce, 2 save, 3 capture, 4 shift, 5 drain, 6 restore,
       7 check)
   * - 0x00C
     - FAULT_CAUSE
     - RO
     - 0
     - [0] QUIESCE_TIMEOUT, [1] CAPTURE_TIMEOUT, [2] CRC_MISMATCH,
       [3] SIGNATURE_MISMATCH, [4] UNCORRECTABLE
   * - 0x010
     - CHAIN_LENGTH
     - RW
     - 0
     - [10:0] L
   * - 0x014
     - PATTERN_COUNT
     - RW
     - 0
     - [15:0] P
   * - 0x018
     - PRPG_SEED
     - RW
     - 0x00000001
     - [31:0]
   * - 0x01C
     - QUIESCE_TIMEOUT
     - RW
     - 0x00000400
     - [15:0] cycles
   * - 0x020
     - CAPTURE_TIMEOUT
     - RW
     - 0x00000400
     - [15:0] cycles
   * - 0x024
     - ECC_COUNT
     - RO
     - 0
     - [15:0] corrected words, [31:16] uncorrectable words, counted over the
       restore and saturating at 0xFFFF
   * - 0x028
     - SAVED_CRC
     - RO
     - 0
     - CRC of the last save, latched at its end
   * - 0x02C
     - RESTORED_CRC
     - RO
     - 0
     - CRC of the last restore, latched at its end
   * - 0x030
     - INJECT_CTRL
     - RW
     - 0
     - [0] ENABLE_A, [1] ENABLE_B, [2] BEFORE_ENCODE, [11:4] ROW, [15:12] WORD
   * - 0x034
     - INJECT_BITS
     - RW
     - 0
     - [6:0] BIT_A, [14:8] BIT_B
   * - 0x040 to 0x05C
     - EXPECTED_SIGNATURE0 to 7
     - RW
     - 0
     - word k holds signature bits 32k+31 to 32k
   * - 0x060 to 0x07C
     - SIGNATURE0 to 7
     - RO
     - 0
     - the MISR, word k holds bits 32k+31 to 32k

Requests that meet
~~~~~~~~~~~~~~~~~~

* A read and a write presented to the AXI port in the same cycle are both
  accepted.  The write is performed first, so a read of the written register
  returns the new value.
* A read and a write that the port takes in different cycles are performed in
  the order taken, and a write counts as taken with its later half.
* A W1C write to STATUS in the cycle in which the hardware sets the same bit
  leaves the bit set.
* A start while busy is refused and sets REFUSED_BUSY.  It does not disturb the
  run.
* A write to a configuration register while busy is stored, and takes effect
  at the next accepted start.
* A write to CTRL.START in the cycle in which a run ends is refused as busy.
* SIGNATURE, SAVED_CRC, RESTORED_CRC and ECC_COUNT may be read at any time, and
  give the state of the last completed update.

AXI4-Lite port
--------------

The slave holds at most one write and one read.  ``s_axi_awready`` and
``s_axi_wready`` are high while no write is held and the port is ready, and
each channel is taken independently, so the address and data of a write may
come in either order.  ``s_axi_arready`` is high while no read is held and the
port is ready.  The port is ready when the AXI domain is out of reset and the
AXI side does not see the main domain in reset.  A write is answered on B and
a read on R once the main domain has performed it.  BRESP and RRESP are OKAY
(0b00) or SLVERR (0b10), and RDATA is 0 with SLVERR.

The main domain answers an access three ``clk`` cycles after it performs it.
A write takes effect at the edge that ends the cycle in which it is performed,
except that a CTRL.START is decided on the state of that cycle and accepted or
refused at the next edge (S in "Cycle ties").  A read returns the value that the register holds after the edge that ends the
cycle in which the read is performed.
If it has seen its own reset in that time, the answer is SLVERR, and a write
in that window may or may not have taken effect.

Resets
------

Each reset must be held low for at least 16 ``clk`` cycles (8 ``axi_clk``
cycles) with both clocks running.  Both may be asserted together.  In test mode
the internal resets are held inactive.

rst_n alone
  Resets the sequencer, the register file and the data path asynchronously,
  so every register reads its reset value afterwards and every output of the
  main domain falls at once, without regard to ``clk``.  A run in progress is
  abandoned.  ``quiesce_req`` falling with neither ``core_release`` nor
  ``fault`` means that the run was abandoned, and the state of the pair's
  chains is then undefined.  The AXI side sees the reset within three
  ``axi_clk`` cycles.  From then until the main domain is out of reset it
  accepts no transfer.  A transfer that it has already passed to the main
  domain is answered with SLVERR, and a write of which only the address or
  only the data was taken waits and completes normally after the reset.  No
  access is repeated after the reset.

axi_rst_n alone
  Is synchronized into the AXI domain, and resets the AXI slave within three
  ``axi_clk`` cycles after it falls: its ready and valid outputs fall, and a
  transfer in progress is lost.  A write that reached the main domain before
  the AXI side saw the reset may take effect.  The register file, the run and
  the main-domain outputs are not disturbed, and the main domain performs no
  access that the master did not make.

After either reset the AXI port accepts a transfer at most 16 ``axi_clk``
cycles after the reset is released.  A transfer presented earlier, including
in the first cycle after the release, waits and completes normally.
