Brno-IST integration notes
==========================

Brno-IST is one flat hard block, ``brno_ist``, that the chip places once for
each of its two processor clusters.  Its east edge abuts the cluster's
frozen boundary, and the chip feeds it power from TopMetal2 and clocks it
from the cluster's clock.  Two revisions are delivered with the same
outline, pins and function: the base revision at 7.52 ns and the ECO
revision at 7.25 ns, which is the base's routed database changed by timing
ECO rounds.

Every measured figure below comes from the final databases of release
1.0, the release run (run 23) of commit 992bb0f, which built both revisions
from a clean checkout.  Its base revision passed the sign-off command at
7.52 ns and its ECO revision, ECO round 1 on that base's routed database,
passed it at 7.25 ns, both at the release bars.  The delivered views are the
ones listed in ``runs/handoff_base.manifest`` and
``runs/handoff_eco.manifest``.


Views
-----

``make handoff`` writes the views of each revision into
``build/handoff/<revision>/`` and lists every file with its size and SHA-256
in ``runs/handoff_<revision>.manifest``.  A revision whose routed database or
sign-off output is missing fails the target.  The GDS library and structure
dates and the SPEF ``*DATE`` line are written as ``SOURCE_DATE_EPOCH`` when
you set it, and as 1 January 1970, 00:00 UTC otherwise.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``brno_ist.gds``
     - the layout, with the SRAM macros' layout merged in, and without
       metal fill
   * - ``brno_ist.lef``
     - the abstract: outline, signal pins, the TopMetal1 supply straps as
       VDD and VSS pins, and Metal1 to TopMetal1 obstructed over the whole
       outline
   * - ``brno_ist.v``
     - the final netlist, written from the database with the antenna
       diodes and without filler cells or supply connections
   * - ``brno_ist_<corner>.spef``
     - the parasitics at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
   * - ``brno_ist_<mode>_<corner>.lib``
     - the timing model of the functional (``func``) or scan shift
       (``shift``) mode at each corner
   * - ``brno_ist_func.sdc``, ``brno_ist_shift.sdc``
     - the block's constraints at the revision's clock, with every port
       budget resolved to a number

The SPEF files are the sign-off's own.  Sign-off extracts the final
database once with the kit's OpenRCX rules and scales the capacitance by
1.12 at the slow corner and by 0.88 at the fast one (the ``*C_UNIT`` line of
each file).  The typical file equals the flow's own extraction, which exists
only at that corner.  With these files your flat timing of the block repeats
the figures that sign-off judged.  The views are written only if the
database that sign-off extracted is byte for byte the one being delivered.

The block's constraints name the register at the mean clock arrival as the
``-reference_pin`` of every port delay, so they are read with the block's
netlist.  Read together with the slow SPEF, the netlist and the functional
constraints of release 1.0's base give a worst setup slack of +0.207 ns and
a worst hold slack of +0.113 ns, the figures that sign-off reported at that
corner.  The views of its ECO revision give +0.129 ns and +0.113 ns at
7.25 ns.  The
timing models count from the clock edge at the port instead, as described
under `Timing models`_.


Outline and pins
----------------

The die is 1,732.5 um wide and 2,310 um tall (4:3), with its origin at the
lower left corner.  The core spans (7.2, 11.34) to (1,723.68, 2,302.02) um.
Every signal pin is a shape 0.72 um deep and 0.2 um wide at the die edge, on
the layer below.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - Edge
     - Pins
     - Layer
     - Position (release 1.0)
   * - East
     - chain_so[255:0], chain_si[255:0], chain_se, capture_req,
       capture_ack (515)
     - Metal3
     - y = 13.44 um (chain_so[0]) to 2,299.92 um (chain_si[255]), 4.20 to
       4.62 um apart
   * - North
     - s_axi_* (106)
     - Metal4
     - x = 1,399.68 to 1,712.16 um, 2.88 to 3.36 um apart
   * - West
     - quiesce_req, quiesce_ack, core_release, fault, clk, axi_clk,
       test_clk, rst_n, axi_rst_n (9)
     - Metal3
     - y = 1,305.78 to 1,385.58 um, about 10 um apart
   * - South
     - dft_test_mode, dft_scan_en, dft_scan_in[15:0], dft_scan_out[15:0]
       (34)
     - Metal4
     - x = 1,403.04 to 1,709.28 um, 9.12 to 9.60 um apart

The east edge carries the cluster's pin order from south to north:
chain_so[i] then chain_si[i] for i = 0 to 127, then chain_se, capture_req
and capture_ack (at y = 1,152 to 1,161 um), then i = 128 to 255.  The order
is the pin-order file ``flow/pin_order.txt``, which lists each edge from
south to north or from west to east.  The cluster abuts the east edge with
no routing channel, so its pins must meet these at the same heights on
Metal3.  The other edges are in the same file.

``make handoff`` reads the abstract back and fails unless every pin stands
on its edge in the order of that file.  Release 1.0's abstract read back
with 664 signal pins in that order on the edges and layers above, and with
11 VDD and 11 VSS straps on TopMetal1.  The ECO revision keeps the ports,
pins, pin order and outline of the base, which its sign-off holds in its
frozen check, and its abstract is byte for byte the same file as the
base's.
The abstract obstructs Metal1 to TopMetal1 over the whole outline, so you
cannot route across the block below TopMetal2.


Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide, which run
upright over the core height (VDD from y = 11.12 to 2,302.24 um, VSS from
y = 10.71 to 2,302.65 um).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Net
     - Straps
     - Centres
   * - VDD
     - 11
     - x = 158.4 um and every 151.2 um up to 1,670.4 um
   * - VSS
     - 11
     - x = 82.8 um and every 151.2 um up to 1,594.8 um

Feed the block from your TopMetal2 straps with vias where they cross a
TopMetal1 strap of the same net.  The block's drop was computed with your
straps taken as horizontal, one of each net every 150 um, VDD from
y = 75 um and VSS from y = 150 um, which gives 15 feed points on each strap.
If your grid differs, the feed points change and the block's drop must be
computed again.

The static drop on each rail must stay within 2% of the supply (24 mV at
1.2 V) from your supply to the cells, and the chip's and the block's drops
add.  The block takes 0.5% (6 mV) of it, counted from the feed points, which
leaves you 1.5% (18 mV) from your supply to the feed points.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 24 20

   * - Rail
     - Block's share
     - Measured (base)
     - Measured (ECO)
     - Left to the chip
   * - VDD
     - 0.5% (6 mV)
     - 0.16% (1.93 mV)
     - 0.17% (2.00 mV)
     - 1.5% (18 mV)
   * - VSS
     - 0.5% (6 mV)
     - 0.21% (2.56 mV)
     - 0.22% (2.66 mV)
     - 1.5% (18 mV)

The measured drop is the sign-off's static analysis under the save/restore
workload, with ideal supplies at the 165 feed points of each net described
above (15 on each strap).  The workload draws 65.2 mW in the base at
7.52 ns and 67.7 mW in the ECO revision at 7.25 ns.

TopMetal2 belongs to the chip, and the block has no shape on it.  Metal fill
and the density rules are also the chip's: the block's GDS holds no fill, and
its own DRC run did not check density.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - What you provide
   * - clk
     - 7.52 ns (ECO revision 7.25 ns)
     - the cluster's clock
   * - axi_clk
     - twice that of clk
     - clk divided by 2 outside the block, rising edges aligned with clk's
   * - test_clk
     - 40 ns (25 MHz)
     - the scan shift clock of the block's own chains, used only with
       dft_test_mode at 1

clk and axi_clk are synchronous, and the paths between them are timed in one
clk period.  Deliver both to their pins with their rising edges aligned, as
the block's constraints define them.  On the final wires of release 1.0
the axi_clk registers are clocked 0.102 ns after the clk mean at the slow
corner and 0.039 ns after it at the fast corner.

Each port budget counts from the mean clock arrival at the block's registers
of the port's own clock.  Balance your tree so that the clk mean lines up
with the cluster's registers and the axi_clk mean with your AXI master's,
using the means below as the insertion delays of the block's clock pins.
The arrivals were measured by ``scripts/clock_tree.tcl``, the script of
``make clock-tree``, on the base's final database with the sign-off
parasitics of each corner.  The same measurement on the ECO revision gives
the same figures to 0.001 ns, because the ECO round did not change the
tree.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 12 12 12 12

   * - Mode
     - Corner
     - Clock
     - Registers
     - Min (ns)
     - Mean (ns)
     - Max (ns)
   * - func
     - slow
     - clk
     - 5,292
     - 2.669
     - 2.853
     - 3.063
   * - func
     - slow
     - axi_clk
     - 115
     - 2.944
     - 2.955
     - 2.997
   * - func
     - fast
     - clk
     - 5,292
     - 1.116
     - 1.194
     - 1.360
   * - func
     - fast
     - axi_clk
     - 115
     - 1.224
     - 1.232
     - 1.253
   * - shift
     - slow
     - test_clk
     - 5,407
     - 2.945
     - 3.126
     - 3.339
   * - shift
     - fast
     - test_clk
     - 5,407
     - 1.221
     - 1.297
     - 1.465

At the typical corner only the means are known, from the sign-off reports
of both revisions (1.790 ns for clk, 1.856 ns for axi_clk and 1.946 ns for
test_clk).  The registers on paths from and to the budgeted ports lie
within 0.131 ns of their clock's mean in the functional mode and within
0.145 ns of the test_clk mean in the shift mode, both at the slow corner.
The 14 SRAM macros are clocked 1.067 to 1.261 ns before the clk mean at the
slow corner and 0.478 to 0.566 ns before it at the fast corner, by design,
and are not registers in this table.


Resets
------

rst_n resets the main domain and axi_rst_n the AXI domain.  Both are active
low, asserted asynchronously and released through the block's own two-stage
synchronizers, so you may release them at any time.  Each must be held low
for at least 16 clk cycles (8 axi_clk cycles) with both clocks running, and
both may be asserted together.  The constraints bound each reset to one clk
period from its pin to the first synchronizer stage, and check no hold on
it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect
   * - rst_n
     - Every main-domain register takes its reset value at once, a run in
       progress is abandoned, and the main-domain outputs fall.
       quiesce_req falling with neither core_release nor fault means that
       the run was abandoned and the pair's chain state is undefined.  The
       AXI side sees the reset within three axi_clk cycles and then accepts
       no transfer until the main domain is out of reset.
   * - axi_rst_n
     - The AXI slave is reset within three axi_clk cycles, its ready and
       valid outputs fall, and a transfer in progress is lost.  The register
       file, a run in progress and the main-domain outputs are not disturbed.

After either reset the AXI port accepts a transfer at most 16 axi_clk cycles
after the release.  A transfer presented earlier waits and then completes.
In test mode the internal resets are held inactive.  *Brno-IST interface*,
"Resets", gives every case, including a transfer that meets a reset.


Test
----

The block has its own 16 scan chains, separate from the cluster's chains
that it saves and restores through the east edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Use
   * - dft_test_mode
     - static; 1 makes test_clk clock every register and the SRAM macros,
       and holds the internal resets inactive.  0 in functional use.
   * - dft_scan_en
     - 1 shifts the chains and opens every clock gate through its test
       enable.  0 in functional use.
   * - dft_scan_in[i], dft_scan_out[i]
     - input and output of chain i, launched and captured on test_clk

Chain i runs from dft_scan_in[i] to dft_scan_out[i] and holds no inversion.
Every chain stays in one clock domain.  The lengths below are those of
the base's final database, and ``make scan-sim`` traced the same lengths in
its netlist and shifted every chain bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Scan flops each
     - Domain
   * - 0, 1, 2, 3, 5, 6, 7, 8, 9, 11, 13, 14
     - 353
     - main (clk)
   * - 4, 10, 15
     - 352
     - main (clk)
   * - 12
     - 115
     - AXI (axi_clk)

The 5,407 scan flops take 353 shift cycles for one load, 14.12 us at
25 MHz.  In the ECO revision ``make scan-sim`` traced and shifted the
same chains.  The SRAM contents are not kept across a scan test.


Port budgets
------------

Each interface has a fixed share of its clock's period outside the block,
counted from the mean register arrival.  Every minimum delay is 0, every
input is driven by a sg13g2_buf_2 and every output carries 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 18 18 18

   * - Ports
     - Dir
     - Clock
     - Outside the block
     - At 7.52 ns (ns)
     - At 7.25 ns (ns)
   * - chain_so
     - in
     - clk
     - 55%
     - 4.136
     - 3.988
   * - chain_si, chain_se
     - out
     - clk
     - 50%
     - 3.760
     - 3.625
   * - capture_ack
     - in
     - clk
     - 45%
     - 3.384
     - 3.263
   * - capture_req
     - out
     - clk
     - 45%
     - 3.384
     - 3.263
   * - quiesce_ack
     - in
     - clk
     - 45%
     - 3.384
     - 3.263
   * - quiesce_req, core_release, fault
     - out
     - clk
     - 45%
     - 3.384
     - 3.263
   * - s_axi_* inputs and outputs
     - in, out
     - axi_clk
     - 40%
     - 6.016
     - 5.800
   * - dft_scan_in, dft_scan_out
     - in, out
     - clk
     - 50%
     - 3.760
     - 3.625

In the shift mode every port keeps its share of test_clk's 40 ns, and the
scan ports get 50% (20 ns).


Timing models
-------------

Each model was written by OpenROAD's ``write_timing_model`` from the final
database, the sign-off parasitics of its corner and the mode's constraints
without the driving cell, one corner to a session.  Its arcs count from the
clock edge at the block's pin and include the insertion delay above.

``make handoff`` times every model in a wrapper with the same constraints and
compares each port's worst setup and hold slack with the flat block's.
In release 1.0 the models' inputs match the flat block exactly without the
5% derates, and their outputs within 0.050 ns, where the check allows
0.1 ns.
With the derates, a model input is optimistic, because the derates shorten the
capture clock and lengthen the data path inside the block, and the model's
scalar setup and hold values carry neither.  The outputs' arcs are cell
delays, so the chip's derate reaches them.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Mode
     - Corner
     - Largest difference, nominal (ns)
     - Model optimistic by, derated (ns)
   * - func
     - slow
     - 0.049
     - 0.253
   * - func
     - typ
     - 0.032
     - 0.156
   * - func
     - fast
     - 0.020
     - 0.103
   * - shift
     - slow
     - 0.050
     - 0.279
   * - shift
     - typ
     - 0.032
     - 0.170
   * - shift
     - fast
     - 0.020
     - 0.111

The figures are from the read-back of the base's views, and the read-back
of the ECO revision's views gives the same figures.  Use the models for
the chip's early timing, with these margins on the inputs, and time the
block flat from its netlist and SPEF for sign-off.  Note also the following:

- The reset inputs' one-period bound ignores clock latency, which the model
  cannot express.  In the functional mode their model arcs are ordinary setup
  checks, 1.1 to 2.6 ns looser than the flat bound.  In the shift mode, where
  no register samples them, they are 0.15 to 0.30 ns looser.
- The models list VDD and VSS as inputs without arcs.  Connect them as
  supplies.
- Setup and hold values are scalars, which do not vary with the input
  transition.


Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base
     - ECO
   * - clk, axi_clk
     - 7.52 ns, 15.04 ns
     - 7.25 ns, 14.5 ns
   * - Database
     - release run 23, base
     - ECO round 1 on the base of release run 23
   * - Outline, pins, pin order, power grid, macro placement, function
     - the same in both
     - the same in both
   * - Clock tree
     - the base tree
     - the base tree, unchanged
   * - Standard cells
     - as routed
     - seven cells resized (six sg13g2_buf_1 to sg13g2_buf_2, one
       sg13g2_nor3_1 to sg13g2_nor3_2) and one antenna diode added by the
       incremental route, none removed or moved
   * - Worst setup slack, slow corner
     - +0.207 ns at 7.52 ns
     - +0.129 ns at 7.25 ns
   * - Worst hold slack, fast corner
     - +0.039 ns
     - +0.039 ns
   * - GDS, netlist, SPEF, timing models
     - the base's
     - the ECO revision's own
   * - Constraints
     - port delays at 7.52 ns
     - the same shares of 7.25 ns, setup uncertainty kept at 0.2256 ns

The slack figures are sign-off's.  Timed at 7.25 ns with sign-off's slow
parasitics (``scripts/clock_cost.tcl``), the release's base missed setup on
one endpoint (u_crc.partial[103]) by 0.063 ns.  ECO round 1
resized seven cells, and the incremental route of the changed nets added
one antenna diode: 8 of the base's 38,710 instances, where the ECO rules
allow 3% (1,161) to be resized, added or moved.  The project's ECO check
found the 14 macros in their base places and the power grid unchanged.  A
chip built for the base revision takes the ECO revision without a change to
its floorplan or grid.  Its clock, your constraints and the block's timing
views change.


Spare cells
-----------

From the revision after release 1.0, the base carries 480 spare cells for a
later metal-only fix, in 32 groups of 15 on a grid of 4 columns and 8 rows
over the east region, denser towards the east edge where the sequencer, CRC,
MISR and registers stand.  None is in a pin channel.  A group holds two scan
flops (sg13g2_sdfrbp_1), three XOR or XNOR gates, two multiplexers, six
NAND, NOR, AOI and OAI gates, an inverter and a buffer, with six tie cells
of its own.  Its cells are named ``spare_<column>_<row>_<cell>_<n>``.
``make spares`` lists them by group, kind and region on the final database.
The specification (*Brno-IST specification*, "Spare cells") derives their
mix, amount and places.

Every input of a spare is tied and every output is open.  The flops' reset
is tied inactive and their clock, data and scan inputs low, and they are
in no scan chain.  The spares and their tie nets carry the do-not-touch
flag, and the cells are FIRM.  They add 10,567 um2 to the cells and bring
the utilization of the fixed outline of 1,732.5 x 2,310 um to 52.27%
(run 26).

A metal-only change uses them as follows:

#. Pick the nearest group that holds the cells that the fix needs.
#. Clear the do-not-touch flag of each spare that you use and of the tie
   nets that you change.  Disconnect its inputs from the tie net and connect
   them and its output to the logic.  Leave the cell FIRM where it stands,
   and set the flags again on the ties that keep other spares.
#. Put a spare flop into a chain in the same change: SCD from the Q of one
   chain flop, Q to the SCD of the next, SCE on the scan enable.
#. Route only the changed nets: ``global_route -start_incremental``,
   ``odb::dbWire_destroy`` on each changed net, ``global_route
   -end_incremental`` and ``detailed_route``.  The base layers and every
   other wire stay as they are.

``make eco-check`` counts each spare that is connected to a net which no
tie drives as touched, against the ECO budget of 3% of the base's
instances.  It fails when an unused spare was moved, resized, released
from FIRM or do-not-touch, or taken off its tie.


Known limits and pending items
------------------------------

- Both revisions of release 1.0 passed the sign-off command at the release
  bars (SIGNOFF PASS, 30 and 31 checks), and every check of the project's
  own that follows it passed.  At the release bars the command's DRC
  leaves out the kit's extra rules above 10,000 cells; a separate DRC run
  of the same GDS with them passed for both revisions.  Density was not
  checked, and the block holds no metal fill.
- The flow does not repeat bit for bit.  A rebuild from the same commit
  gives figures within the sign-off record's 2% but a different placement,
  tree and views, because two flow scripts order cells by their database
  handles.  A rebuild therefore does not reproduce the manifests'
  checksums; the delivered views are the ones whose checksums the
  manifests list.
- The tree's 5% derates cost 0.213 to 0.219 ns on each path whose launch
  and capture clocks part at the root buffer, 20 of the worst 50 setup
  paths of the base at 7.25 ns and 31 of 50 in the ECO revision
  (``scripts/clock_cost.tcl`` with the sign-off parasitics of the slow
  corner).  The tree is frozen, so the insertion delay stays as it is.
- The block's 0.5% share of the static drop is not judged by a check.  Its
  sign-off judges the whole 2%.
- At the typical corner only the mean insertion delays are known, not the
  spread.
