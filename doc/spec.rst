Brno-IST specification
======================

Brno-IST is the in-field logic BIST and scan state save/restore controller of
one processor cluster.  When software asks for a test, it quiesces the
cluster's lockstep core pair, saves the pair's scan state into its own SRAM,
runs logic BIST on the pair's 256 scan chains, restores the saved state and
then releases the pair or raises a fault.  The chip carries one Brno-IST in
each of its two clusters.

The block is built flat, as one level named ``brno_ist``, in IHP SG13G2.  The
base revision runs at 7.52 ns (133 MHz) and the ECO revision at 7.25 ns
(138 MHz), both judged at the slow corner (1.08 V, 125 C).  It has about 31,000
cells and 14 SRAM macros as placed.

What is seen at the ports and registers is specified in *Brno-IST interface*:
the ports, the handshakes, the run and its cycle ties, the algorithms, the
registers and the reset rules.  This document cites that document's sections
by name and does not repeat them.  It tells you how the block is built to meet
them.


Operation
---------

You set a run up through the registers and start it with CTRL.START, as
*Brno-IST interface*, "A run", describes.  The start is checked in the main
domain.  An accepted start latches the run settings and raises quiesce_req.
Once the pair is quiesced, the block saves the chains, shifting PRPG pattern 1
in while the state comes out.  It then requests a capture after each pattern
and shifts patterns 2 to P while the MISR compacts the responses.  With P = 0
a drain phase takes the place of the patterns.  The restore reads the saved
rows back, corrects and unpacks them and shifts them in, while the last
response shifts out into the MISR.  The check then pulses core_release or
raises fault.

A single shift counter in the sequencer drives chain_se, the row addresses and
the bank phase.  No stage of the data path can therefore stall or slip
against another.  A full save or a full restore at L = 768 takes at most 784
cycles.


Units
-----

Each unit is one SystemVerilog module.  The kit's SRAMs, clock gates,
clock muxes and synchronizer flops are reached only through the wrappers at the
end of the table.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Unit
     - Clock
     - Copies
     - Contents
   * - axi_lite_slave
     - axi_clk
     - 1
     - AXI4-Lite protocol with one read and one write held, and the request
       side of the toggle handshake to the register file (request toggle,
       write flag, address, data and strobes)
   * - ist_regs
     - clk
     - 1
     - the registers of *Brno-IST interface*, "Registers", with their W1C and
       set-wins rules, the start request, registered together with the busy
       state of the cycle in which the CTRL write is performed, and the
       acknowledge side of the toggle handshake (acknowledge toggle, read
       data and response)
   * - ist_sequencer
     - clk
     - 1
     - start check, latched run settings, the run's state machine, the shift
       counter, the timeouts, both four-phase handshakes and the check, and
       registered copies of the selects that reach wide data: a port select
       for each 64-bit word of the row, a pack select for each word that has
       a pack register, and a pair of fold selects for each chain group of
       the CRC
   * - chain_port
     - clk
     - 1
     - the chain_so and chain_si port registers (256 bits each) and the output
       select between the phase shifter and the unpack path
   * - crc_fold
     - clk
     - 1
     - CRC-32 over 256 bits a cycle, as four registered 32-bit partial sums
       (one per chain group of 64) and the 32-bit state, fed from the chain_so
       port register in a save and from the chain_si port register in a
       restore; each chain group's 64 bits are selected by that group's copy
       of save_valid and restore_valid
   * - misr
     - clk
     - 1
     - 256-bit MISR
   * - prpg
     - clk
     - 1
     - 32-bit PRPG
   * - phase_shifter
     - clk
     - 1
     - 256 outputs, each the XOR of three PRPG state bits
   * - gearbox_pack
     - clk
     - 1
     - two 256-bit slice registers (one at ROW_BITS = 512), which form a row
       with the slice in the chain_so port register; each 64-bit word of the
       row is selected by its own copy of the row selects
   * - secded_encode
     - clk
     - 12 (8)
     - (72,64) Hsiao encoder, between the pack registers and the write
       registers
   * - save_memory
     - clk
     - 1
     - the 14 macro wrappers, their write and read registers, a copy of the
       address and enable registers for each pin channel and check macro, and
       the error injection
   * - secded_decode
     - clk
     - 12 (8)
     - syndrome, correction and error flags, between the read registers and
       the corrected row register
   * - gearbox_unpack
     - clk
     - 1
     - the corrected row register and the 3:1 slice select (2:1 at
       ROW_BITS = 512)
   * - sram_256x64
     - clk
     - 12 (8)
     - RM_IHPSG13_1P_256x64_c2_bm_bist with its BIST pins tied low, A_BM all
       ones and A_DLY high
   * - sram_256x48
     - clk
     - 2
     - RM_IHPSG13_1P_256x48_c2_bm_bist, tied as above
   * - clock_gate
     - both
     - per enable
     - sg13g2_slgcp_1, with its test enable on dft_scan_en
   * - clock_mux
     - both
     - 2
     - sg13g2_mux2_2, which passes test_clk while dft_test_mode is 1
   * - reset_sync
     - both
     - 2
     - two flops, asserted asynchronously and released on the second edge of
       the domain's clock, held inactive in test mode
   * - bit_sync
     - both
     - several
     - a chain of flops that carries one level into a clock domain, used for
       the other domain's reset and the handshake block and clear signals

The clock gates enable the pack, write, read and corrected-row registers once
in three cycles, and the MISR and the CRC registers only in the cycles in
which they compact.

The select copies exist for timing alone.  As single registers, slice_bank,
save_valid and restore_valid reached their 768, 256 and 256 loads through
five levels of buffers spread across the die, and the first two gave the
longest paths of the routed base (run 17, "Base from a clean checkout, and
ECO round 1": -0.182 ns at 7.52 ns).  Each word of the row has a port select
copy, the bit of slice_bank for the word's place, and each word with a pack
register has a pack select copy, the OR of the later places.  Both are
registered one edge ahead from the bank count.  Each chain group of the CRC
fold has a copy of save_valid and of restore_valid, registered from the same
source.  On every edge each copy equals the signal that it replaces, so the
function at the ports is unchanged.  The originals remain for the clock gate
enables and the save memory's write, and every copy and original carries the
keep attribute, so that synthesis merges none of them.


Save memory and pipeline
------------------------

A row of the save memory holds three slices.  Its twelve 64-bit words go to
twelve data macros, and their check bytes to the two check macros, as
*Brno-IST interface*, "Save memory mapping", specifies.  Chain group j (chains
64j to 64j+63) uses only data macros j, 4+j and 8+j.  The three macros of a
group are therefore placed level with the group's pins, and no data bit has to
cross the block to reach its macro.

The pipeline has a fixed depth in both directions.  In the table, E is the edge
that samples the last slice of row r into the chain_so port register, and R is
the edge at which the macros sample the read address of row r.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Save of row r
     - Restore of row r
   * - E, R
     - slice 3r+2 enters the chain_so port register, while slices 3r and
       3r+1 wait in the pack registers
     - the macros sample the read address
   * - +1
     - the twelve encoders' outputs enter the write registers beside the
       macro pins
     - the read registers beside the macro pins take the row
   * - +2
     - the macros sample the write
     - the corrected row register at the channel mouths takes the decoded row
   * - +3, +4, +5
     -
     - slices 3r, 3r+1 and 3r+2 enter the chain_si port register

The next row is read three edges later, so the corrected row register is loaded
again at edge R+5, at the same edge at which the port register takes the last
slice of the old row.  The shift counter runs the read addresses three cycles
ahead of chain_se.  At ROW_BITS = 512 a row has two slices, and the last slice
of a row reaches the port register at R+4.

The macros are single-port, and one CRC unit serves both the save and the
restore.  The first restore read is therefore issued only after the last save
write has been sampled and the saved CRC has been latched (*Brno-IST
interface*, "Cycle ties").  With P of 1 or more the capture wait gives that
gap, and with P = 0 the drain phase gives it.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Use
   * - clk
     - 7.52 ns, 7.25 ns in the ECO revision
     - main clock, through clock_mux to clk_main
   * - axi_clk
     - twice that of clk
     - clk divided by 2 outside the block with rising edges aligned, through
       clock_mux to clk_axi
   * - test_clk
     - 40 ns
     - scan shift of the block's own chains

Each clock mux passes test_clk while dft_test_mode is 1, and test_clk then
clocks both domains.  The block has two modes, and each has a constraint file.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Mode
     - dft_test_mode
     - dft_scan_en
     - Clocks and resets
   * - func
     - 0
     - 0
     - clk and axi_clk, timed together, with both resets active
   * - shift
     - 1
     - 1
     - test_clk on all registers, with the internal resets held inactive and
       the clock gates open through their test enable

clk and axi_clk are synchronous.  The paths between the two domains are
timed and carry no synchronizer.  Because each axi_clk edge falls on a clk
edge, a path from one domain to the other gets one clk period.  The only
asynchronous inputs are the two resets.


Resets
------

rst_n resets the main domain and axi_rst_n the AXI domain.  In the main
domain a reset_sync clears the ordinary registers as soon as rst_n falls, and
releases them on the second clock edge after it rises.  The AXI domain takes
axi_rst_n through a synchronizer, assertion included, and clears its registers
on axi_clk edges.

The registers that cross between the domains are handled separately.  They are
the request toggle and its payload on the AXI side, and the acknowledge toggle
with the read data and response on the main side.  None of them has an
asynchronous reset, because a toggle that changes between the edges of the
clock that samples it can make the sampling flop metastable.  Each side builds
two synchronous signals from both raw resets through bit_sync chains: a block,
which makes it ignore the other side's toggle, and a clear, which clears its
toggle and payload on the edges of its clock.  On either reset each side blocks
first, and clears only once the other side is certainly blocked.  On release,
both clears end before either side unblocks.  A toggle difference that nobody
made therefore never appears.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - rst_n alone
     - axi_rst_n alone
   * - Cleared at once
     - sequencer, register file and the data path's control registers.  The
       main-domain outputs fall to 0 and a run in progress is abandoned.
     - the AXI slave's registers, synchronously within three axi_clk cycles.
       Its ready and valid outputs fall and a transfer in progress is lost.
   * - Blocked, then cleared in step
     - both sides of the handshake, in the order above
     - both sides of the handshake, in the order above
   * - Seen by the other domain
     - The AXI side sees it through its synchronizer, lowers its readies,
       answers a transfer that it has already passed on with SLVERR and
       clears its request, so that no access is repeated.
     - The main side sees it through its synchronizer and ignores the request
       toggle until both clears have ended after the release, so it performs
       no access that the master did not make.  A write that had already reached it takes
       effect.  Registers, run and outputs are not disturbed.
   * - Not cleared
     - the SRAM contents and the data registers that valid bits guard
     - the main domain, apart from its side of the handshake
   * - Minimum length
     - 16 clk cycles
     - 16 clk cycles (8 axi_clk cycles)

When both resets are asserted together, both domains are cleared at once and
both sides of the handshake are blocked and cleared.

The main-domain outputs fall with the asynchronous clear, between the edges of
clk, so quiesce_req and capture_req may end a handshake early.  The
four-phase rule then keeps a late acknowledge from answering the next request
(*Brno-IST interface*, "Handshakes").  A macro access that the reset cuts
short may leave its row undefined, because A_MEN or A_WEN can fall inside the
macro's hold window.  This is harmless, since a run never reads a row that it
has not written.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 16 clk cycles (8 axi_clk cycles) with
both clocks running (*Brno-IST interface*, "Resets").  The length must cover
everything that the reset has to clear, in either domain.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Item
     - What it needs
     - clk cycles
   * - The domain's registers
     - the asynchronous clear, whose pulse-width limit at RESET_B of
       sg13g2_sdfrbp_1 is 0.17 to 0.85 ns at the slow corner
     - under 1
   * - Clock gates
     - each sg13g2_slgcp_1 takes its cleared enable in the next low phase of
       its clock
     - 1
   * - A macro access in flight
     - the access ends inside the macro within its access time (5.6 ns at the
       slow corner)
     - 1
   * - The other domain's synchronizer
     - one sampling edge, and one more for a first stage that resolves late.
       axi_clk samples on alternate clk edges, and rst_n needs 4 clk cycles
       to be caught by the AXI side, and axi_rst_n 2 to be caught by the main
       side.
     - 4
   * - The handshake block and clear
     - the stage counts below
     - see below

All items but the handshake need at most 4 clk cycles, and the handshake sets
the minimum length.

Reset crossing stages
~~~~~~~~~~~~~~~~~~~~~

Below, e1 and f1 are the first clk edges after a reset falls and rises.  An
axi_clk edge comes on every second clk edge, and the first stage of a
synchronizer may resolve one of its own cycles late.

The main side (ist_regs) samples rst_n and axi_rst_n through two clk stages
each.  The AND of the two stage-2 outputs feeds a shift chain of ten more clk
stages (stages 3 to 12).  The main side ignores the request toggle while any
stage from 2 to 12 is low, and clears its acknowledge while stage 12 is low.
The AXI side samples rst_n through two clk stages and axi_rst_n through two
axi_clk stages, and a third axi_clk stage of both ends its clear.  It blocks
while any of them is low, clears its request while the third stage is low,
and refuses every held transfer while it sees the main reset.  Every AXI-side
register, the readies and valids included, is cleared synchronously by these
stages, so no asynchronous edge reaches a register that feeds the request.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Event
     - after rst_n
     - after axi_rst_n
   * - Main side ignores the request, at the latest
     - e1+3
     - e1+3
   * - AXI side blocked and readies low, at the latest
     - e1+4
     - e1+7
   * - Request clear first seen by the main side, at the earliest
     - e1+5
     - e1+7
   * - Acknowledge clear first seen by the AXI side, at the earliest
     - e1+13
     - e1+13
   * - AXI side accepts again, at the latest
     - f1+8
     - f1+11
   * - Main side unblocked, at the earliest
     - f1+12
     - f1+12

Each side is therefore blocked two or more clk cycles before the other side's
clear reaches it, and both clears have ended before the main side unblocks.
A transfer that the AXI side accepts before then waits in flight.  The
acknowledge clear ends by e1+13 and must not overlap the AXI side's unblocking
at f1+4 or later, so a reset must last at least 10 clk cycles.  The minimum
of 16 leaves 6 cycles of margin, and the port takes a transfer within 6
axi_clk cycles of the release, against the 16 that the interface allows.

The main side performs an access and answers it three clk cycles later.  A
reset that fell before the access is seen at stage 2 by then, so the answer is
dropped and the AXI side answers SLVERR.


Floorplan
---------

Outline
~~~~~~~

The outline is a 4:3 rectangle with its long side on the east edge.  Standard
cells and macros fill 52% of the core on the final database.  The macros are
fixed by the row width, and the cell area is an estimate until RTL freeze,
when the measured area of the final database replaces it and the outline is
fixed.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area
   * - 12 data macros, 784.48 x 118.78 um
     - 1,118,166 um2
   * - 2 check macros, 596.48 x 118.78 um
     - 141,700 um2
   * - Macros
     - 1.260 mm2
   * - About 5,200 scan flops at 68.95 um2 (sg13g2_sdfrbp_1)
     - 0.36 mm2
   * - About 25,500 other cells at an average of 11 um2
     - 0.28 mm2
   * - Cells, clock tree and repair included (estimate)
     - 0.64 mm2
   * - Core at 52%
     - 3.654 mm2
   * - Core at 4:3
     - 1,655 um wide, 2,207 um tall

The flop count is the sum of the port registers (512), the pack registers
(512), the write and read registers (864 each), the corrected row register
(768), the MISR (256), the CRC (160), the PRPG (32), and about 1,200 for the
registers, the latched run settings, the sequencer, the address copies and the
AXI slave.

The first placement measured 0.703 mm2 of placed cells, more than this
estimate, and filled 53.1% of the plan's core before the clock tree (run 06).
The first routed database then held 2,043,402 um2 of cells and macros, 53.2%
of its core.  At RTL freeze the core is therefore 3576 sites by 606 rows
(1,716.48 by 2,290.68 um, 3.932 mm2), which is 52% of that area, in a die of
1,732.5 by 2,310 um, exactly 4:3 (run 12).  The macro script gives the extra
height to the six pin channels.

Rows stop 2.5 um short of every macro edge.  The macros' NWell reaches their
outline and a cell's NWell reaches 0.39 um past its row, so a row that runs
closer leaves less than the 1.8 um of PWell that the kit's NW.b1 rule asks
for between the two wells.

Macro column
~~~~~~~~~~~~

The 12 data macros form one column along the west edge.  Their signal pins all
lie on one long edge, on Metal2, so the macros are paired with their pin edges
facing each other across a pin channel.  The south macro of each pair is
mirrored (MX) so that its pins face north, and the north macro keeps R0 with
its pins on its south edge.  The backs of neighbouring pairs are about 10 um
apart, rounded so that each pair starts on a row boundary.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Channel
     - South macro, pins north
     - North macro, pins south
   * - 5
     - word 3 (group 3, bank 0)
     - word 7 (group 3, bank 1)
   * - 4
     - word 10 (group 2, bank 2)
     - word 11 (group 3, bank 2)
   * - 3
     - word 2 (group 2, bank 0)
     - word 6 (group 2, bank 1)
   * - 2
     - word 1 (group 1, bank 0)
     - word 5 (group 1, bank 1)
   * - 1
     - word 8 (group 0, bank 2)
     - word 9 (group 1, bank 2)
   * - 0
     - word 0 (group 0, bank 0)
     - word 4 (group 0, bank 1)

Channel 0 is the southernmost.  Each group's three macros thus sit level with
its 128 pins on the east edge.  The column is 2,133 um tall with 29-row
channels and 10 um backs, which fits the 2,207 um core of the estimate.

The two check macros sit at the ends of the east region and abut the column.
Check macro A, for groups 0 and 1, is at the south end, mirrored so that its
pins face north.  Check macro B, for groups 2 and 3, is at the north end, with
its pins facing south.  Each is level with the end macro of the column.  A
column of all 14 macros would leave seven channels of about 65 um, which cannot
carry the wires that cross a channel's mouth.

Pin channels
~~~~~~~~~~~~

A channel is sized from the wires that cross its mouth at the east end of the
column.  The write and read registers sit in the channel beside the macro pins,
and the encoders, decoders and corrected row register sit east of the mouth.
Each data bit of the two macros thus crosses the mouth once.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Wires through one channel mouth
     - Count
   * - Write data (A_DIN) of the two macros, 2 x 64
     - 128
   * - Read data (A_DOUT) of the two macros, 2 x 64
     - 128
   * - Address (8) and A_MEN, A_WEN and A_REN, into the channel's copy of the
       address and enable registers
     - 11
   * - Enables of the clock gates of the write and read registers
     - 2
   * - Clocks of the registers and of the macros, which are clocked apart
     - 2
   * - Scan in, scan out and scan enable of the channel's registers
     - 3
   * - Reset of the address and enable registers
     - 1
   * - Check bytes.  The check macros have write and read registers at their
       pins, and their 48 wires each way run in the east region.
     - 0
   * - Total
     - 275

The channel nearest the middle of the west edge also carries the west pins'
signals to the east region (quiesce_req, quiesce_ack, core_release, fault,
rst_n, axi_rst_n and the two clock trunks), which makes 283.

Wires run east and west in a channel on Metal3 and Metal5, whose pitch is
0.42 um, so a 3.78 um row has 9 tracks on each.  Metal1 carries the rails and
the cells' local wiring, and Metal2 and Metal4 run north and south.  Under a
TopMetal1 strap, the via stack from each rail takes 3 tracks on each layer,
because its 0.44 um landing on the rail's track leaves only 0.095 um to a wire
on the next track, where 0.21 um is needed.  That leaves 12 free tracks a row.
Over a macro only Metal5 is free, and a wire there cannot come down to that
macro's pins, so the channel must carry all of them.

The channel's registers and the router's detours need room as well, and the
mouth is sized for 80% of its free tracks.  275 wires then need 344
tracks, that is 29 rows (109.6 um).  The channel that carries the west pins
uses 81%.  The six channels take all whole rows that the core height leaves
over the macros and the back gaps, and at least 29.  If the flow's global
routing adjustment on Metal3 or Metal5 takes more than 20%, give the channel
mouths a separate region adjustment, or the global router will read the
mouths as full.

If the measured cell area comes out below 0.54 mm2, the 4:3 outline at 52% is
shorter than the column with 29-row channels.  The channels then drop to 28
rows (336 free tracks, 82% used), which holds down to 0.51 mm2 of cells.

East region and pins
~~~~~~~~~~~~~~~~~~~~

The port registers and the MISR form a band along the east edge in chain
order.  The CRC partial sum of each group sits beside the group's part of the
band, and the pack registers and encoders sit between the band and the group's
channels.  The decoders and the corrected row register are at the channel
mouths.  The sequencer is in the middle of the east region, and the register
file and the AXI slave are in its north.

.. list-table::
   :header-rows: 1
   :widths: 10 38 10 42

   * - Edge
     - Pins
     - Layer
     - Place
   * - East
     - chain_so[255:0], chain_si[255:0], chain_se, capture_req, capture_ack
       (515 pins)
     - Metal3
     - the whole core height, about 4.3 um apart, in the cluster's order from
       south to north: chain_so[i] then chain_si[i] for i = 0 to 127, then
       chain_se, capture_req and capture_ack, then i = 128 to 255
   * - North
     - s_axi_* (106 pins)
     - Metal4
     - east of check macro B
   * - West
     - quiesce_req, quiesce_ack, core_release, fault, clk, axi_clk,
       test_clk, rst_n, axi_rst_n
     - Metal3
     - at the west end of the pin channel nearest the middle of the edge
   * - South
     - dft_test_mode, dft_scan_en, dft_scan_in[15:0], dft_scan_out[15:0]
     - Metal4
     - east of check macro A

The cluster's boundary is frozen and abuts the east edge without a channel.
The east pin order is therefore a deliverable, kept in the pin order file that
the flow reads.

Spare cells
~~~~~~~~~~~

The base revision carries spare cells, so that a functional fix found after
the masks are made can be built by a change of the metal and via layers
alone.  The spares stand in 32 groups of 15 cells.  A group holds what the
likely fixes need: terms of a state machine or an enable in the sequencer
and the registers, parity, syndrome and feedback terms in the CRC, MISR and
SEC-DED paths, selects in the gearbox and unpack paths, a buffer for a long
new net, and flops for a new state bit.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Cell
     - In a group
     - In all
     - Typical use
   * - sg13g2_sdfrbp_1
     - 2
     - 64
     - a new state or pipeline bit, with reset
   * - sg13g2_xnor2_1
     - 2
     - 64
     - CRC, MISR, parity and syndrome terms
   * - sg13g2_xor2_1
     - 1
     - 32
     - the same
   * - sg13g2_mux2_1
     - 2
     - 64
     - selects in the gearbox, unpack and read paths
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - 128
     - control terms
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - 64
     - enables and next-state terms
   * - sg13g2_inv_2
     - 1
     - 32
     - polarity
   * - sg13g2_buf_4
     - 1
     - 32
     - a long or heavily loaded new net
   * - sg13g2_tielo, sg13g2_tiehi
     - 5 and 1
     - 192
     - the group's own ties

The mix follows the mapped logic, in which sg13g2_xnor2_1 and
sg13g2_nand2_1 are the most common cells (8,100 and 4,457 on the placed
database of release 1.0).

The spare flop is the scan flop sg13g2_sdfrbp_1 rather than
sg13g2_dfrbp_1, although it takes 68.95 um2 against 52.62 um2.  Every
register of the block is a scan flop, and the scan stitch and the floorplan
check refuse a plain flop.  A fix that uses a spare flop can also take it
into a chain in the same metal change (SCD from one chain flop's Q, Q to the
next one's SCD, SCE on the scan enable), so that the chains keep covering
every functional register.

Amount
^^^^^^

The 480 spare cells are 1.2% of the 38,710 instances that the counting rule
of the ECO revision finds in release 1.0's base ("Instance budget" below).
With the spares and their 192 ties the base of run 26 holds 39,310
instances by that rule, and the budget of 3% is then 1,179.  A metal-only change that used every
spare would touch 480 instances, less than half of that budget, which leaves
the rest for the timing rounds of the same revision.  The spares take
10,567 um2, 0.27% of the core.

Placement
^^^^^^^^^

The groups stand on a grid of 4 columns and 8 rows over the east region.  The
grid lines lie at the quantiles of the cell area that global placement puts
outside the channel fences, so that each column and each row holds an equal
share of the logic, and the grid is denser where the most logic stands.  The
shares of the east region's units on the placed database of release 1.0 are
given below.  Cells are attributed by their unit's name prefix, and a cell
without one (most gates, after flat synthesis) is given to the unit whose
cells share most of its nets.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Unit (name prefix)
     - Cell area
     - x, 10% to 90% of cells
     - y, 10% to 90% of cells
   * - u_sequencer
     - 13.0%
     - 1,264 to 1,645 um
     - 537 to 1,697 um
   * - u_unpack
     - 12.4%
     - 1,023 to 1,373 um
     - 314 to 1,984 um
   * - u_chain_port
     - 10.9%
     - 1,359 to 1,700 um
     - 219 to 2,011 um
   * - u_pack
     - 8.6%
     - 972 to 1,272 um
     - 382 to 1,909 um
   * - u_crc
     - 6.4%
     - 1,410 to 1,643 um
     - 219 to 1,871 um
   * - u_misr
     - 4.2%
     - 1,464 to 1,571 um
     - 450 to 1,796 um
   * - u_memory.g_check
     - 4.1%
     - 962 to 1,267 um
     - 208 to 2,113 um
   * - u_regs
     - 2.9%
     - 1,507 to 1,662 um
     - 1,194 to 2,170 um

The other 37.5% is mostly the fenced channel logic of the data macros
(30.2%), and the rest smaller units.  The sequencer, chain ports, CRC, MISR
and registers overlap in the east half of the region, between x = 1,400 and
1,700 um, which takes two of the four columns (x = 1,453 and 1,623 um on
that placement), against 1,028 and 1,246 um in the west half.  The rows lie between y = 273 and
2,076 um, 230 to 290 um apart.

A group's cells abut in three rows, 29.76 um wide and 11.34 um tall, at the
legal spot nearest to its grid point that keeps out of the channel fences,
the macros and the blockages.  Each group is named ``spare_<column>_<row>``,
counted from the south-west, and its cells ``spare_<column>_<row>_<cell>_<n>``
(for example ``spare_2_5_xnor2_1``).  ``make spares`` lists them by group,
kind and region and checks them, and ``make spares-picture`` draws them.

Ties and protection
^^^^^^^^^^^^^^^^^^^

Every input of a spare is tied, and every output is left open.  The flops'
RESET_B goes to a tiehi, so that the reset is inactive, and every other
input to a tielo, which holds the clock, D, SCD and SCE low.  Each group has
its own ties, with at most 8 pins on a tie within the group's 30 um, as for
the shared ties of the logic.  The spares are added after the tie sharing, so
no logic pin shares a spare's tie net and repair stays free on every tie of
the logic.  The spare flops are added after the scan stitch and stay out of
the chains.

Every spare and spare tie is set FIRM on its site when it is created, and it
and its tie nets carry OpenDB's do-not-touch flag.  The detailed placer
treats a FIRM cell as fixed, and the resizer neither sizes, moves nor
removes a do-not-touch or fixed cell, nor buffers a do-not-touch net.  The
repair and ECO stages lock only the PLACED cells around their legalization,
so the spares stay FIRM through them.

Using a spare
^^^^^^^^^^^^^

A spare is used for a change of function, so the change makes a new base
revision and is not a round of the timing ECO.  The fix goes into the RTL,
the netlist with the connected spares is proved equivalent to the changed
RTL, the base is signed off again, and the rounds of the 138 MHz revision
start again from it.  The change is counted by the rule under "Instance
budget", so a connected spare and every load moved onto it count as
touched.

A spare flop needs a clock.  The clk leaves are built up to the fanout limit
of 8, so a spare flop is not hung on a leaf.  The group's sg13g2_buf_4 is
connected as a leaf of its own from the nearest trunk net that is below the
limit, and the clock-tree check is run again on the changed database.  To
put a spare flop into a chain, its SCD takes one chain flop's Q, its Q goes
to the next flop's SCD and its SCE to the scan enable, which makes that chain
one flop longer.

The channels hold no spares, because their fences are exclusive and their
mouths already use most of their tracks.  A fix to channel logic uses the
group nearest to the channel's east mouth.

The spares add 0.27 points to the utilization of the fixed outline.  The
placed database came to 49.29% with them, against 49.03% for release 1.0's
placement without them.  The final database of run 26 holds 2,055,290 um2
of cells and macros, 52.27% of the core, against 52.03% in release 1.0.
Both stay inside the floorplan check's windows.


Clock tree
----------

The clk tree is rooted at the clock mux at the east mouth of the channel that
carries the west pins, about 990 um east of the clock pins, with the axi_clk
mux beside it.  The tree clocks the 14 macros' A_CLK pins about 1.1 ns
before the mean arrival at the registers, at the slow corner.  The reason is
given under the timing budgets below.  Delay cells go only on the write-data
and address pins that are still short of hold on the routed database.  Keep the
clock transition at the macro pins under 0.2 ns at the slow corner, because the
macros' hold time grows with it.

The axi_clk tree is balanced to the mean insertion delay of the clk tree,
because the paths between the two domains see the difference.  Each clock
mux drives its tree through a strong root buffer beside it, and the axi_clk
delay cells stand between the mux and that buffer, so that none of them
drives a long net.  The port
registers of all interfaces are clocked within 0.15 ns of the mean arrival,
which is 2% of the period.  The leaf fanout is at most 8, which is Liberty's
limit on this kit.  You check the lead on the routed database by comparing the
arrival at each A_CLK pin with the mean arrival at the registers.

Each of the 51 clock gates drives 32 to 256 registers.  The tree builder
balances a gated branch against the ungated registers from its own estimate
of the branch, and on the first routed base the gated registers came out
between 0.34 ns early and 0.52 ns late against the ungated ones.  Once the
tree is built, each gate is brought within 0.06 ns of the ungated registers'
mean arrival.  An early gate gets delay cells in front of its clock pin, and
a late gate's clock pin moves up its feeding chain one buffer at a time.  A
delay cell's input has a quarter of the gate's clock pin area, so when the
nearest other cell on the gate's clock net is over 80 um away, the first
delay step is an sg13g2_buf_8, whose input can take the long wire within
the antenna ratio.  The
balance is repeated after the channel split, whose buffers join the tree.
The macro lead, the AXI balance and the port registers are trimmed against
the same mean, with every arrival read midway between its early and late
value, as the clock-tree check reads it.

The clock trunks, which are the clock nets that reach no register, clock gate
or macro clock pin, are routed on Metal4 and Metal5 only, and the tree stage
estimates every clock wire with the resistance and capacitance of those two
layers. Left to the router, the 1 mm port wire of clk went on Metal5 and that
of axi_clk on Metal3, and the routed axi_clk mean moved by up to 0.3 ns
against clk from build to build. The clk and axi_clk ports each drive a buffer beside their pin, and that
buffer drives the 1 mm wire to the clock mux, because a port has no diffusion
to protect a long wire from antenna charge.

No clock net carries an antenna diode, since a diode is a load that the tree
was not balanced with. When antenna repair puts a diode on a clock net in
global routing, the diode is removed and the net gets jumpers instead. Where
repair places no jumper, as on a vertical Metal4 run that ends at a buffer
input, that buffer is sized up for more gate area, and a clock gate or
register input over 80 um from the net's driver gets an sg13g2_buf_8 in
front of it. The stage fails when the net still breaks the antenna rules. The route repair
stage and the clock-tree check fail on any diode on a clock net, and the
check also fails on a clock net over Liberty's capacitance, slew or fanout
limit. You can see both checks fail with
``make clock-tree CLOCK_CASE=tests/cases/clock_antenna_diode.tcl`` and
``CLOCK_CASE=tests/cases/clock_leaf_overloaded.tcl``.


Timing budgets
--------------

The budgets are for the slow corner, with the 5% derate on cells and nets.  The
setup uncertainty is 0.226 ns at both periods, since the ECO revision keeps the
base revision's absolute figure.  The macro and flop figures below come from
the kit's Liberty views through OpenSTA at a clock transition of 0.15 ns.  The
logic figures are estimates from the same views before placement: an XOR2
level takes 0.27 to 0.29 ns, a scan flop's clock-to-output is 0.42 ns after
derate, its setup 0.31 to 0.34 ns, and 1.5 mm of wire with two sg13g2_buf_8
repeaters about 0.45 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Path
     - Fixed parts
     - Left at 7.52 ns
     - Left at 7.25 ns
   * - Data macro A_DOUT to read register
     - access 5.48 ns after derate, setup 0.31 ns, plus the lead of 0.90 ns
       after derate
     - 2.40 ns
     - 2.13 ns
   * - Check macro A_DOUT to read register
     - access 5.60 ns after derate, setup 0.31 ns, plus 0.90 ns of lead
     - 2.29 ns
     - 2.02 ns
   * - Write register to macro, setup
     - clock-to-output 0.42 ns, the lead's cost of 1.30 ns after derate,
       setup at most 0.97 ns (A_WEN, A_MEN)
     - 4.60 ns
     - 4.33 ns
   * - chain_so pin to port register
     - input delay 55% (4.14 and 3.99 ns), setup 0.31 ns
     - 2.85 ns
     - 2.73 ns
   * - Port register to chain_si and chain_se pins
     - clock-to-output 0.42 ns, output delay 50% (3.76 and 3.63 ns)
     - 3.11 ns
     - 2.98 ns
   * - CRC state loop
     - clock-to-output, five XOR levels (up to 21 state bits and the four
       partial sums), the load select and setup, 2.51 ns
     - 4.78 ns
     - 4.51 ns
   * - CRC partial sums
     - input select, six XOR levels (up to 39 of a group's 64 bits), 0.2 ns
       of wire in the group, 3.0 ns
     - 4.29 ns
     - 4.02 ns
   * - Pack registers to write registers
     - encoder (five XOR levels for 26 inputs), injection XOR, 1.1 mm into
       the channel, 2.90 ns
     - 4.39 ns
     - 4.12 ns
   * - Read register to corrected row register
     - 1.5 mm from the far end of a channel or from a check macro, syndrome
       (five levels for 27 inputs), column match (two levels), correcting
       XOR, 3.35 ns
     - 3.94 ns
     - 3.67 ns
   * - Corrected row register to chain_si port register
     - 3:1 select, output select, 1.5 mm to the east band, 2.01 ns
     - 5.28 ns
     - 5.01 ns
   * - MISR feedback (bit 255 to bits 0, 246, 251 and 254)
     - 2.2 mm along the east band with repeaters, XOR3, 1.99 ns
     - 5.30 ns
     - 5.03 ns

The macro read paths have the least time left and are the first to feel the
raised clock.

Macro read path and clock lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow Liberty view of RM_IHPSG13_1P_256x64_c2_bm_bist gives an access time
from A_CLK to A_DOUT of 5.15 to 5.46 ns across its tables, and 5.22 ns at a
0.15 ns clock transition with 8 fF on the output.  The 256x48 check macro is
slower, with 5.26 to 5.57 ns across its tables and 5.33 ns at the same point.
With the late derate these become 5.48 and 5.60 ns, which leaves the read
register 1.50 and 1.39 ns at 7.52 ns without a clock lead.

The lead is needed for the write side.  At the slow corner the macros' A_DIN
hold time is 1.01 ns (1.04 ns for the check macro) at a 0.15 ns clock
transition, and it rises to 1.22 ns (1.25 ns) at 0.6 ns.  A_ADDR needs up to
1.38 ns at the slowest clock transition.  A write register's clock-to-output is
only 0.37 ns after the early derate.  With the macros clocked at the mean, each
write-data pin would miss hold by 0.69 ns (0.72 ns for the check macro).
That would take delay cells on about a thousand pins.

If the register branch of the tree is D long below the point where it parts
from the macro branch, the lead that survives the derate is 1.05 x 1.1 -
0.1 x D ns.  With D up to 2.5 ns at the slow corner, at least 0.90 ns of the
1.1 ns lead remains.  The write-data pins then have 0.37 + 0.90 = 1.27 ns
against a need of 1.06 ns (1.09 ns) at a 0.15 ns clock transition, and are at
most 0.03 ns short at the tables' slowest transition.  The same 0.90 ns is
added to the read paths.  The write side can afford the lead, which costs it
0.95 x 1.1 + 0.1 x D = 1.30 ns, because A_DIN setup is negative (-1.10 to
-0.31 ns) and the setup of A_WEN, A_MEN and A_REN is at most 0.97 ns.

At the fast corner A_DIN hold is 0.41 to 0.48 ns and the clock-to-output
0.18 ns, so the pins would miss by 0.28 ns at the mean.  The lead shrinks with
the tree at that corner, and hold at both corners is checked on the routed
database.

Hold at the chain_so port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain_so inputs have a minimum input delay of 0, which, like all port
budgets, counts from the mean clock arrival at the registers.  A port register
whose clock arrives at that mean sees new data at its clock edge, delayed only
by the path from the pin to its D pin.  Hold therefore needs that path to be
longer than the register's hold time, plus the time by which its clock comes
after the mean (derate included), plus the 0.05 ns hold uncertainty.  The macro
lead does not enter, because the port registers are on the register tree, and
the tree latency cancels, because the input delay is counted from the mean.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Hold time of sg13g2_sdfrbp_1
     - Pin to D (sg13g2_buf_2 driver)
     - Slack with the clock at the mean
   * - fast
     - -0.069 ns
     - 0.007 ns
     - +0.026 ns
   * - slow
     - -0.186 ns
     - 0.016 ns
     - +0.151 ns

At the fast corner a port register therefore holds only while its clock comes
less than 0.026 ns after the mean.  The tree allows up to 0.15 ns, so some
registers may be short by up to about 0.12 ns.  The flow's hold repair then
puts a delay cell on the input (sg13g2_dlygate4sd1_1 adds 0.09 ns at the fast
corner and 0.22 ns at the slow one), and the 2.73 ns left for setup on this
path absorbs it.  No timing exception is written for these paths.


Power grid
----------

The grid has Metal1 rails along the rows, TopMetal1 vertical straps, which
are the block's supply pins, and Metal5 horizontal straps over the macros.
The Metal5 straps cross the macros' upright Metal4 supply pins (VDD!,
VDDARRAY! and VSS!), and VDDARRAY! is joined to VDD.  Metal5
carries no straps outside the macros, which keeps its tracks in the channels
and the east region free for signals.  The rails reach
TopMetal1 through via stacks, which is why the channel derivation above counts
them.  TopMetal2 is left to the chip.

IR drop
~~~~~~~

The static drop must stay within 2% of the supply on each rail (24 mV at
1.2 V) under the save/restore workload.  The block is fed where the chip's
TopMetal2 straps cross its TopMetal1 straps of the same net.  The chip's
TopMetal2 straps are assumed horizontal, with one strap of each net every
150 um.  The feed points, which the sign-off configuration lists as the power
sources, follow from that pitch and the positions of the TopMetal1 straps.
With a TopMetal1 pair every 151.2 um there are 11 straps of each net, with 14
or 15 feed points on each, depending on where the chip's straps start.  If the
chip's pitch differs, the feed points and the drop are worked out again.

The save/restore workload is estimated at about 100 mW.  The 14 macros, each
written or read once in three cycles, take 38 mW at 7.52 ns (63 pJ for a
data macro write and 48 pJ for a check macro write, typical view), and the
cells are assumed to take about 60 mW.  That is 83 mA at 1.2 V, taken as
100 mA for margin.  Spread over the 2.43 mm2 of core outside the macros, it
drops about 0.14 mV along a Metal1 rail between two TopMetal1 straps, 0.42 mV
in a via stack (about 18 ohm) and 0.17 mV along TopMetal1 between two feed
points.  The drop is far inside the limit, and the strap pitch is chosen for
the macros instead, which each need several TopMetal1 pairs across them to
feed their Metal5 straps.  The sign-off figure from the workload run replaces
this estimate.


DFT
---

Every register is a scan flop (sg13g2_sdfrbp_1), swapped in after the
floorplan and before the grid is built.  The flops are stitched by location
after global placement into 16 chains, from dft_scan_in[i] through chain i to
dft_scan_out[i].  Each chain stays in one clock domain, so no chain needs a
lock-up latch.  The chains are divided between the two domains by flop count
and balanced in length within each domain.  No chain ends on the first stage
of a reset_sync or bit_sync.  The clock gates take dft_scan_en on their test
enable, so they are open during shift.

The spare flops ("Spare cells" above) are scan flops outside the chains,
with their clocks tied low.  The scan shift simulation accepts a flop outside
the chains only when its name begins with ``spare_`` and a tie cell drives
its clock.  In the same way the constraint gate of the placed database
passes an unclocked register only when it is a spare whose clock pin is held
at a constant.

In shift mode test_clk also clocks the macros, whose contents are not kept
across a scan test.  The scan ports stand in the RTL with dft_scan_out tied
low until the chains are stitched.


Points settled here
-------------------

The design review left four points to this specification, which settles them
as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Point
     - Settlement
   * - Last row when L is not a multiple of the slices per row
     - The unused slice positions of the last row are written as zeros, and
       the row is encoded and written two edges after the last save shift
       edge (*Brno-IST interface*, "Cycle ties").  The restore reads and
       corrects the whole row but shifts only the used slices, so the padding
       enters neither CRC.  A flip injected into the padding is corrected and
       counted like any other.
   * - How CRC, MISR and PRPG start again between runs
     - Each accepted start loads the PRPG with the run's seed, the MISR with
       zero and both CRC registers with 0xFFFFFFFF (*Brno-IST interface*, "A
       run").  No other state of one run affects the next.  A refused start
       loads none of them.
   * - IR feed points
     - The chip's TopMetal2 straps are assumed to repeat every 150 um for each
       net, and the feed points are their crossings with the TopMetal1 straps
       ("IR drop" above).
   * - Hold at the chain_so port registers with a minimum input delay of 0
     - Met by the delay from pin to register where the register's clock comes
       at most 0.026 ns after the mean at the fast corner, and by delay cells
       from the flow's hold repair elsewhere ("Hold at the chain_so port
       registers" above).


Row width
---------

ROW_BITS is 768 in the planned build: twelve data macros and a 3:1 gearbox.
It may be set to 512 after the first synthesis: eight data macros and a 2:1
gearbox, with the check macros using 32 of their 48 bits.  At 512 each chain
group has one pair of data macros (banks 0 and 1) with one channel between
them, and the deepest image is 512 flops.  640 would need a 5:2 gearbox and is
not planned.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ROW_BITS
     - 768
     - 512
   * - Data macros
     - 12
     - 8
   * - Macro area
     - 1.260 mm2
     - 0.887 mm2
   * - Pin channels
     - 6
     - 4
   * - Column with 29-row channels
     - 2,133 um
     - 1,419 um
   * - Flops, about
     - 5,200
     - 4,100
   * - Core at 52%
     - (1.260 mm2 + cells) / 0.52
     - (0.887 mm2 + cells) / 0.52

The first synthesis gave 28,683 cells and 0.532 mm2 without the buffers that
ABC inserts, with 5,167 registers, at ROW_BITS = 768 (run 01).  A synthesis of
the same RTL at 512 gave 21,497 cells with those buffers, against 28,530 at
768, and 4,037 registers.  Placed, the 768 build has 40,210 cells (run 09), of
which about 6,700 are tie cells that each hold one constant pin: the SRAMs'
unused BIST and mask pins, and the reset pins of registers without a reset.
Without them it has about 33,500 cells, and the 512 build, scaled by the same
synthesis ratio, about 25,000.  The flow now shares one tie cell among up to
8 constant pins of one value within a 40 um square, after global placement.
On the placed database of run 14 this left 1,116 of 6,851 tie cells, and
34,710 cells in all.  768 therefore comes nearest the planned 31,000
cells, and it keeps the plan's full image depth of 768 flops.  ROW_BITS is 768.

At 768 the placed cells take 0.712 mm2, so the core of 1,697 x 2,264 um is
filled to 51.3% before the clock tree (run 09) and is planned to reach 52% on
the final database.  At 512 the same cells would need a core of about
(0.887 + 0.55) / 0.52 = 2.76 mm2.


Verification
------------

Reference model
~~~~~~~~~~~~~~~

The reference model is in Python 3 and uses only the standard library, so that
CI needs no install.  Its modules follow *Brno-IST interface*, "Algorithms":
the CRC fold with the four group sums of the RTL (crc.py), the MISR (misr.py),
the PRPG and phase shifter (prpg.py), the Hsiao encoder and decoder
(secded.py), the gearbox and the mapping of slices to rows, words and macros
with the padding of a partial last row (gearbox.py), and the save memory with
error injection (save_memory.py).  run.py runs a whole run on the cluster model
below and gives the CRCs, the signature, the ECC counts, the fault cause and
the final chain state.

make_cases.py writes the reference cases, and ``python3 model/make_cases.py
--check`` compares the committed files with a fresh generation.
``python3 model/test_model.py`` (or pytest) checks the model against plain
bit-serial and bit-by-bit definitions, all single and double flips of sample
codewords, the mapping, the capture, the injection and the freshness of the
cases.

Cluster model
~~~~~~~~~~~~~

Verification models the pair as 256 chains of L flops, with position 0 next to
chain_si and position L-1 on chain_so (*Brno-IST interface*, "Scan chains of
the pair").  At a capture, the flop at position k of chain c takes

.. code-block:: text

   new[c][k] = old[c][k] ^ old[(c+1) mod 256][(k+1) mod L] ^ ((c + k) mod 2)

The capture happens once per capture handshake.  The clock controller model
pulses the pair's capture clock between capture_req rising and capture_ack
rising.  The rule is not part of the design.  It only makes each response
depend on neighbouring chains and positions, so that a wrong slice or a wrong
shift count shows in the signature.

Reference cases
~~~~~~~~~~~~~~~

Each case is one file in tests/cases, named after the case, that the testbench
reads with $readmemh into ``logic [255:0] words [0:1+L]``.  Its first line is a
``//`` comment that says it is generated and by which command, and then each
line holds one 256-bit word as 64 hex digits, most significant first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Contents
   * - 0
     - bits 15:0 L, 31:16 P, 63:32 PRPG seed, 95:64 the CRC of the save (the
       restore CRC when nothing is injected), the rest zero
   * - 1
     - the MISR signature at the end of the run, zero when P = 0
   * - 2 to L+1
     - the initial image, word 2+s being save slice s (bit c is the flop of
       chain c at position L-1-s)

At the end of a passing run the chains hold the initial image again.  The image
comes from Python's ``random.Random(image_seed).getrandbits(256)``, one call per
slice, slice 0 first.

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 14 10 44

   * - Case
     - L
     - P
     - Seed
     - Image seed
     - Use
   * - workload
     - 768
     - 4
     - 0x1ACE5EED
     - 1
     - sustained run, cycle figures, activity for power
   * - p0_l1
     - 1
     - 0
     - 0x00000001
     - 2
     - P = 0, a one-slice partial row
   * - p0_l2
     - 2
     - 0
     - 0x00000001
     - 3
     - P = 0, a two-slice partial row
   * - p0_l3
     - 3
     - 0
     - 0x00000001
     - 4
     - P = 0, one full row
   * - p0_l8
     - 8
     - 0
     - 0x00000001
     - 5
     - P = 0, rows read soon after they are written
   * - p0_l767
     - 767
     - 0
     - 0x00000001
     - 6
     - P = 0, the last save writes against the first restore reads
   * - sig_l40
     - 40
     - 3
     - 0x12345678
     - 7
     - signature match and mismatch
   * - ecc_l64
     - 64
     - 1
     - 0xCAFEF00D
     - 8
     - error injection
   * - short_l5
     - 5
     - 2
     - 0x00000007
     - 9
     - short runs for resets, registers and handshakes
   * - full_l768_p1
     - 768
     - 1
     - 0x0BADBEEF
     - 10
     - full depth with one pattern
   * - row512_l512
     - 512
     - 2
     - 0x5EED0512
     - 11
     - ROW_BITS = 512, full depth
   * - row512_l5
     - 5
     - 1
     - 0x00000003
     - 12
     - ROW_BITS = 512, a partial row

Testbench
~~~~~~~~~

The self-checking testbench (tb/brno_ist_tb.sv) is written from *Brno-IST
interface* and this document, not from the RTL.  It models
the pair, its clock controller, the quiesce partner and an AXI4-Lite master,
and takes all expected values from the reference cases.  It checks the final
chain state, SAVED_CRC, RESTORED_CRC, SIGNATURE, STATUS, FAULT_CAUSE and
ECC_COUNT, the cycle ties, the one-cycle core_release and the four-phase
rules.  The runs below are named by their purpose, in italics, until the
bench's plusargs names replace them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - *workload*
     - case workload: a full save, four patterns and a full restore, with the
       cycle figures below and the activity for the power check
   * - *zero patterns*
     - the p0 cases: drain, partial rows, and the single-port rule together
       with the RTL assertion that no macro is read and written on one edge
   * - *signature and ECC*
     - signature match and mismatch, a single flip corrected and counted, a
       double flip detected and faulted, a CRC fault from a flip before the
       encoder, and full depth with one pattern
   * - *timeouts and refusals*
     - each acknowledge withheld until its timeout (no shift after a quiesce
       timeout, a restore before the fault after a capture timeout), and
       starts with L = 0, L = ROW_BITS + 1 and while busy, each refused before
       quiesce_req rises; for each kind of run end (pass, signature fault,
       quiesce timeout, capture timeout), a W1C of DONE and a START with the
       same AXI timing swept over the edges around the end, which must keep
       DONE exactly where they refuse the START
   * - *resets*
     - each reset alone and both together at 16 clk cycles, from a random
       start state, in mid-run, in mid-traffic and starting in each clk cycle
       of a transfer between the clocks, with an access in the first cycle
       after each reset.  No register changes that was not written, no run
       starts that was not started, and a lost write is answered with SLVERR
       or not at all.
   * - *registers*
     - reset values, access types, W1C, WSTRB, reserved addresses, the
       requests that meet on one address, and a configuration written while
       busy (L = 512 written during a run of L = 768, which still restores 768)
   * - *four-phase handshakes*
     - a quiesce_ack still high from the previous run at a new start, a
       capture_ack slow to fall with a short L, and an acknowledge that rises
       after its timeout
   * - *ROW_BITS 512*
     - a separate build of a copy of the RTL with ROW_BITS = 512, on cases
       row512_l512 and row512_l5, L = 513 refused, and the same sweep of a
       W1C of DONE and a START over each kind of run end

The workload run prints three figures, measured at the ports from the events
that the cycle ties fix.

.. list-table::
   :header-rows: 1
   :widths: 36 46 18

   * - Figure
     - Counted
     - Limit
   * - ``FIGURE full_save_cycles N``
     - from the edge that samples quiesce_ack high to the last save write,
       which is the last save shift edge plus 2
     - 784
   * - ``FIGURE full_restore_cycles N``
     - from the first restore read, which is the rise of the restore's
       chain_se less 3, to the edge that raises core_release or fault
     - 784
   * - ``FIGURE restore_read_to_pin_cycles N``
     - from that read to the edge that launches the last slice of row 0
     - 5

Sign-off and other checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command runs the bench on the RTL and on the netlists, and
measures coverage and mutants, the clock-domain crossings, timing, layout, the
grid and the drop.  Scripts of the project add a scan shift simulation
through all 16 chains, a short four-state simulation in Icarus in which no
control output is unknown after reset, and a check that holds the placed design
to this floorplan (utilization, keep-outs, pin sides and east pin order, macro
orientation, chain count and routing layers).

ECO revision
------------

The 138 MHz revision is the routed and signed-off base database, changed by
timing ECO rounds and nothing else.  Each round is a script in ``eco/`` that
starts from the base's final database (round 1) or from the round before it.
It may resize, add and move standard cells, and it routes again only the nets
whose pins changed or moved.  Function, macro placement, pins, the power grid
and the clock tree's topology stay as they are in the base.  ``make eco``
runs every round in order and then the flow's final report and GDS for the
variant ``eco``.

The revision is timed with the base's functional constraints at a clk period
of 7.25 ns (``CLK_PERIOD_NS``), so every port delay keeps its share of the
period and axi_clk runs at 14.5 ns.  The setup uncertainty stays at the
base's 0.2256 ns, which is more than 3% of 7.25 ns.

Frozen items and their checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frozen
     - Checked by
   * - Function
     - sign-off's equivalence check, which proves the revision's netlist
       against the base's final netlist with the scan chains, and the
       ``logic`` item of its frozen check
   * - Ports, pin shapes, pin order and outline
     - the frozen check of sign-off (``ports``, ``pins``, ``pin_order``,
       ``outline``)
   * - Clock tree
     - the frozen check of sign-off (``clock_tree``)
   * - Macro placement and orientation
     - ``make eco-check``
   * - Power grid shapes
     - ``make eco-check``, which compares every special wire of VDD and VSS
   * - Instance budget
     - ``make eco-check``

Instance budget
~~~~~~~~~~~~~~~

All rounds together may touch at most 3% of the base's instances.  You count
both sides with one rule: an instance counts when its LEF class is CORE or
CORE ANTENNACELL.  Logic cells, flops, clock buffers, tie cells, repair
buffers and antenna diodes therefore count.  Diodes count because each one
joins a signal net and changes its load and its routing.  Fill and decap cells
(class CORE SPACER) do not count, because they have no signal pin and the
rounds fill the rows again around every change.  The kit has no tap cells,
and the macros are frozen.

The revision is compared with the base instance by instance, by name, and
every touched instance counts once:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Kind
     - Rule
   * - added
     - the name is not in the base
   * - removed
     - the name is not in the revision
   * - resized
     - the master differs, whether or not the cell also moved
   * - moved
     - the master is the same and the origin or orientation differs
       (a change of placement status alone is no move)
   * - connected
     - a spare (its name begins with ``spare_``) whose master and place are
       the same, and one of whose signal pins is on a net that no tie cell
       drives (supply pins are not counted)
   * - rewired
     - the master and place are the same, and the cell's input pins keep
       their nets but exchange them (a pin swap of the resizer)
   * - reconnected
     - the master and place are the same, and an input pin is on another
       net than in the base (a load moved onto a spare's output, or behind a
       new buffer)

The spare cells count as base instances like any other cell, and a spare
that a change connects to the logic counts as touched.  A spare that no kind
counts must keep its master, place, FIRM status, do-not-touch flag and the
tie of every input, so that it stays usable for the next change.

A cell that a round renames counts as one removed and one added.  The budget
is 3% of the base's count, rounded down, which was 1,161 of 38,710 for the
base of release 1.0 (release run 23).  Because the comparison is always with the base, a cell that two
rounds touch counts once, and a cell that a later round puts back as it was
counts no more.  Each round also stops on its own limit (``ECO_ROUND_LIMIT``,
450 by default) before it routes.

Round records
~~~~~~~~~~~~~

``make eco-signoff`` signs the last round off at 7.25 ns, runs the project's
own checks on it, and adds its row to ``runs/eco_rounds.csv``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Column
     - Content
   * - round, date, commit
     - the last round's number, the day and the checkout
   * - setup_wns_ns, setup_tns_ns
     - setup at the slow corner, all modes, from sign-off
   * - hold_wns_ns, hold_tns_ns
     - hold at the fast corner, all modes, from sign-off
   * - added, removed, resized, moved, touched
     - instances touched since the base, by kind and in all
   * - budget
     - the largest number that may be touched
   * - equiv
     - the result of sign-off's equivalence check
   * - verdict
     - the last line of the sign-off run
