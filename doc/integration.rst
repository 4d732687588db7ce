=====================================================
Page compression format selector: integration notes
=====================================================

The selector is hardened as one flat block in ASAP7, ``format_selector``,
with its 26 SRAM macros inside. It runs at 1.5 GHz on ``clk``, and its IEEE
1149.1 TAP runs on ``tck`` at up to 50 MHz. The chip places it as a hard
macro, routes over it only on reserved M7 tracks and feeds it from bumps over
its M9 grid. What the ports and registers do is in the interface
specification, and the design behind it in the plan. Release 1.1 is signed
off by run W04 (SIGNOFF PASS), and the project overview, sections Status and
Releases, lists what is still open. Release 2.0 is a 1650 MHz grade of
release 1.1 for the same place in the chip, and release 2.1 is that grade with
less standard-cell power. Releases 1.2 and 2.2, the current ones, are 1.1 and
2.1 with the core reset mend. Their sections at the end give what each
changes, and everything else here holds for them as written.

Figures name the run that produced them (see the runs table). Release 1.1's
layout is X05: the layout of release 1.0 (run H05, of commit 3506318) with the
functional ECO of record X01, which changes the input logic of the descriptor
head register and nothing else. Sign-off's frozen check holds the ports, pins,
pin order, outline, clock tree and the place of every cell of H05 that the ECO
does not remove, so the figures of runs on H05 and on H03 (H05 is H03 with two
nets repaired for slew) stand for X05 where they concern these. Timing, drop
and power figures are W04's, on X05. Figures that rest on the SRAM models are
estimates, because the kit's memories are abstract.

.. figure:: layout.png
   :width: 900px

   The routed block of release 1.1 (layout X05), drawn by ``make picture``. Cells are coloured
   by unit: lanes in blue (even) and green (odd), ingress and word bus in
   purple, selector yellow, allocator orange, egress red, configuration
   registers pink, TAP and BIST control cyan, and buffers of the clock tree and
   repair grey. The 24 lane macros stand in eight columns, the two bitmap
   macros at the north end of the spine. The hatched stripes are the M9
   supply straps.

.. figure:: layout_eco.png
   :width: 450px

   The part of the X05 layout that the functional ECO changed, with the same
   colours and the ECO's 507 new cells in white: the new input logic of the
   descriptor head register in the egress (red) at the north end of the spine
   and along the entries, and the taps beside their drivers.

Outline and pins
================

The die is 240.192 x 123.120 um (29,572 um2) with its origin at the lower
left. The core is inset 1.728 um on the west and east and 2.16 um on the south
and north. The abstract is ``CLASS BLOCK`` and was built for the R0
orientation, which the bump pattern below assumes.

Every signal pin is a 24 x 84 nm rectangle on the die's edge. The ports are
grouped by interface:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
     - Pitch (um)
   * - South
     - M5
     - ``ingress_valid``, ``ingress_ready``, ``ingress_type[1:0]``,
       ``ingress_tag[15:0]``
     - x 93.228 to 95.052
     - 0.096
   * - South
     - M5
     - ``ingress_data[511:0]``, bit ``i`` of the eight words side by side
       (``ingress_data[i]``, ``[64+i]`` up to ``[448+i]``, then ``i+1``)
     - x 95.532 to 144.588
     - 0.096
   * - North
     - M5
     - ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``
     - x 94.140 to 118.908
     - 0.192
   * - North
     - M5
     - ``free_valid``, ``free_ready``, ``free_data[63:0]``
     - x 121.116 to 133.596
     - 0.192
   * - West
     - M4
     - ``scan_out[15:0]`` and ``scan_in[15:0]`` in pairs, ``test_mode``,
       ``scan_en``
     - y 44.268 to 60.108
     - 0.48
   * - West
     - M4
     - ``clk`` (y 61.548), ``rst_n``, ``trst_n``, ``tck``, ``tms``, ``tdi``,
       ``tdo`` (y 64.908)
     - y 61.548 to 64.908
     - 0.48

The abstract gives every pin's exact position. The east edge has no pins. The
function, width and clock of each port are in the interface specification,
section Ports.

Reserved M7 tracks
==================

M7 runs north to south with its tracks 64 nm apart, the first 16 nm from the
die's west edge. Every third track, at x = 0.016 + 0.192 m um (m = 0 to
1,250), belongs to the top level over the whole height of the block: 1,251
tracks for its own crossing routes.

The block keeps every reserved track free of its own metal:

- its signal routes use M2 to M7, and every reserved track is a routing
  obstruction in the block's database;
- its M7 supply straps are single 32 nm wires on the free tracks between
  (VSS at x = 1.808 + 2.688 k um, VDD at 1.872 + 2.688 k um), and every V6
  and V7 cut lies on them;
- the abstract leaves each reserved track open 48 nm either side of its
  centre, which is a 32 nm wire on the track and 32 nm of spacing, and
  obstructs the rest of M7.

The M7 straps run to the die's north and south edges. Metal that the top
level or an abutting block puts on a free track at those edges must keep the
layer's spacing from the strap ends.

No M7 shape of the X05 layout lies on any of the 1,251 reserved tracks
(``make picture`` counts them), and the floorplan check tests this on every
landing.

.. figure:: layout_m7.png
   :width: 900px

   M7 alone on the routed block of release 1.1 (layout X05): signal wires amber, supply straps
   red. The three windows below, 3 x 2 um each and enlarged 25.8 times, are
   taken where M7 signal routing is densest (white frames above). In them the
   reserved tracks are drawn in blue under the wires, and every one stays
   clear.

Power
=====

The grid has M1 and M2 rails on the rows, M5 straps of each net every
2.688 um, M6 and M8 straps on one pitch of 5.376 um with VDD and VSS 2.688 um
apart, the M7 straps above, and an M9 mesh. M8 and M9 carry only power, and
the top level routes no signal over the block on them. The supply pins are
the M9 straps, 2.0 um wide and 6.25 um apart for each net, from y = 2.151 to
120.969 um:

- VDD, 38 straps centred at x = 4.75 + 6.25 k um;
- VSS, 37 straps centred at x = 7.75 + 6.25 k um.

Bumps
-----

The block expects a VDD and VSS bump array at 50 um pitch, the nets
alternating in both directions, with the first VDD bump at (25, 25) um from
the block's origin. Ten bumps fall on the die:

.. list-table::
   :header-rows: 1

   * - Row y (um)
     - x = 25
     - x = 75
     - x = 125
     - x = 175
     - x = 225
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

An M9 pair is centred on every bump column, VDD 1.5 um west of the bump's
centre and VSS 1.5 um east, so each bump lands on the strap of its own net.
The chip places the block with its origin on its bump grid and the same VDD
and VSS phase. The block's analysis feeds each bump into its strap at nine
points 2 um apart, 1.3 um from the bump's centre, which stand for the spread
of the pad.

Drop budget
-----------

Drops of the levels of a hierarchy add, so the chip's budget is shared out.
The block's share is its own limit, 3% per rail at 1.25 times full-load power,
which is 2.4% at full-load power. It counts from the bumps down to the cells,
with ideal sources at the bump sites. The package, the bumps and anything the
chip puts between them and the block's M9 must fit in what remains of the
chip's budget.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Measured
     - Run
   * - Static drop, VDD, full load
     - 2.4%
     - 1.39% (9.8 mV)
     - W04, estimate
   * - Static drop, VSS, full load
     - 2.4%
     - 1.11% (7.8 mV)
     - W04, estimate
   * - Power at full load, TT
     - \-
     - 36.2 mW, about 52 mA a rail at 0.70 V
     - W04, estimate

The drop was measured on the final layout (X05, whose grid is that of H03).

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Insertion, SS / TT / FF (ps)
     - Run
   * - ``clk``
     - ``clk``
     - 666 ps (``func``, ``bist``), 5 ns (``shift``)
     - 332.1 to 390.6 / 244.8 to 286.9 / 194.2 to 229.7
     - V02
   * - ``tck``
     - ``tck``
     - 20 ns or longer, asynchronous to ``clk``
     - 159.8 to 167.5 / 119.9 to 126.1 / 97.1 to 102.3
     - V02

Insertion is the timing views' clock tree path, from the earliest register
with the early derate to the latest with the late one, for a rising edge with
no slew at the pin. Each view carries it, so the chip balances its tree
against the view of the corner it times.

The port budgets count from the mean clock arrival at the block's registers.
From that arrival the outside has 267 ps of the period on the ingress port,
300 ps on the free port and 333 ps on the descriptor port, in each direction.
The registers on port paths must lie within 30 ps of the mean.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at registers
     - Port registers
     - Worst off the mean (limit 30 ps)
     - Run
   * - SS
     - 361.4 ps
     - 1,680
     - +12.5 ps
     - H03
   * - TT
     - 265.6 ps
     - 1,680
     - +11.5 ps
     - H03
   * - FF
     - 211.0 ps
     - 1,680
     - +10.7 ps
     - H03

The mean counts registers alone, not the macros' clock pins. The offsets were
read on the routed wires, before the final hold repair.

No port crosses between ``clk`` and ``tck``. The TAP pins are timed on
``tck`` with 10 ns of its period outside the block, and the crossings of the
BIST request and status lie inside it.

Resets
======

Both resets are active low and asynchronous, and each acts alone. The
interface specification, section Reset, gives the cycle-level effect at every
port.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect while low
     - After release
   * - ``rst_n`` alone
     - clears every core register. Pages, frees, descriptors and replies in
       flight are lost, and a BIST stops with its status cleared. The TAP runs
       on.
     - at most 270 cycles, then ``ingress_ready`` and ``free_ready`` rise
       with every slot free
   * - ``trst_n`` alone
     - the TAP enters Test-Logic-Reset at once, with or without ``tck``, with
       IDCODE selected and ``tdo`` at 0. The core runs on, a BIST included.
     - the TAP follows ``tms`` after two rising edges of ``tck``

No port accepts a transfer while the logic behind it is in reset.
``ingress_ready``, ``free_ready`` and ``desc_valid`` fall within four cycles of
``rst_n`` going low and stay low until the fill after release is done. A beat
or a free offered in the first cycle of ready is taken. ``rst_n`` may be
asserted at any time. A low pulse that spans two rising edges of ``clk`` is
always a core reset (interface specification, section Reset). It enters a
two-stage synchronizer, and the views bound
the path from each reset pin to its synchronizer to one ``clk`` period.

Test
====

Scan
----

Every ``clk`` register is on one of 16 chains from ``scan_in[i]`` to
``scan_out[i]``. The TAP's registers, which reset asynchronously, are not.

- ``test_mode`` is static, 1 for scan test and 0 in functional use. In test mode
  each RAM wrapper holds its macro's enables low and passes its write data to
  its read data register.
- ``scan_en`` is 1 to shift and 0 to capture. It is timed on ``clk`` in
  shift mode and reaches every clock gate's test enable.
- Chains shift at up to 200 MHz. The scan ports have 2 ns of the 5 ns period
  outside the block.
- Scan flip-flops have only an inverted output, so a chain may invert its
  data. With ``test_mode`` and ``scan_en`` at 0, ``scan_out`` is not
  specified.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Chains
     - 16, seven of 1,009 flops and nine of 1,010 (16,153 in all)
     - H03
   * - Shift through every chain of the routed netlist
     - passed
     - W04

TAP
---

The TAP has a 4-bit instruction register that captures ``0001``. Unlike the
standard, ``tdo`` changes on the rising edge of ``tck``, so a master that
samples on the rising edge reads the same bits. The block has no pads and so
no boundary-scan register. The interface specification, section Test access
port, is the full description.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0001``
     - IDCODE, selected after reset
     - 32 bits, ``0x15053001``
   * - ``0100``
     - BIST_RUN
     - 1-bit bypass
   * - ``0101``
     - BIST_STATUS
     - 27 bits: bit 0 done, bits 26:1 one fail bit a macro
   * - ``1111`` and every other code
     - BYPASS
     - 1-bit bypass

BIST
----

Each macro has its own March C- engine. A BIST run goes as follows:

1. Load BIST_RUN. Its Update-IR raises the request, which stays up while
   BIST_RUN is the instruction.
2. The block drops ``free_ready`` at once, lets the page it has begun finish
   entering, drops ``ingress_ready``, and waits until every page and
   configuration packet taken has left on the descriptor port.
3. All 26 engines then test their macros together, in about 2,700 ``clk``
   cycles. ``desc_valid`` stays low.
4. Load BIST_STATUS and shift out its 27 bits until bit 0 (done) reads 1. The
   fail bits read 0 until done is seen.
5. A core reset must follow before traffic resumes, because the macros hold
   March data and the bitmaps must be filled again. ``ingress_ready`` and
   ``free_ready`` stay low until then.

A new run needs another instruction loaded before BIST_RUN. The status bit of
each macro:

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Status bit
   * - Lane ``j`` page buffer 0 (``j`` = 0 to 7)
     - ``gen_lane[j].u_lane.u_buffer_0.u_macro``
     - 3 ``j`` + 1 (1, 4, 7 ... 22)
   * - Lane ``j`` page buffer 1
     - ``gen_lane[j].u_lane.u_buffer_1.u_macro``
     - 3 ``j`` + 2 (2, 5, 8 ... 23)
   * - Lane ``j`` hash table
     - ``gen_lane[j].u_lane.u_hash_table.u_macro``
     - 3 ``j`` + 3 (3, 6, 9 ... 24)
   * - Bitmap of classes 0 and 1
     - ``u_allocator.gen_bitmap[0].gen_macro_0.u_bitmap_0.u_macro``
     - 25
   * - Bitmap of classes 2 and 3
     - ``u_allocator.gen_bitmap[1].gen_macro_1.u_bitmap_1.u_macro``
     - 26

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - BIST through the TAP on the routed netlist of X05
     - 26 macros pass, done 2,760 ns after BIST_RUN
     - W04
   * - A stuck bit in lane 6, page buffer 1
     - exactly status bit 20 fails
     - W04
   * - A stuck bit in the bitmap of classes 2 and 3
     - exactly status bit 26 fails
     - W04

Hand-off views
==============

``make eco-views`` builds every view of release 1.1 from its final layout,
and ``make eco-layout`` the final layout itself, into ``build/eco/views`` and
``build/eco/flow/final``. ``make views`` and ``make eco`` build those of
release 1.0 into ``build/views`` and ``build/flow/final``. The timing views and parasitics are each written in a
session of their own corner, and the timing views from constraints without the
driving cell at the ports, because the chip drives the ports with its own
cells.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/eco/views``
     - Make target
   * - Layout
     - ``format_selector.gds`` (unit 0.25 nm)
     - ``make eco-layout``, copied by ``make eco-views``
   * - Abstract
     - ``format_selector.lef``
     - ``make eco-views``
   * - Timing, ``func`` mode at SS, TT and FF
     - ``format_selector_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``make eco-views``
   * - Netlist
     - ``format_selector.v``
     - ``make eco-views``
   * - Parasitics at SS, TT and FF
     - ``format_selector_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``make eco-views``
   * - Constraints of each mode
     - ``format_selector_func.sdc``, ``_bist.sdc``, ``_shift.sdc``
     - ``make eco-views``
   * - Pictures
     - ``doc/layout.png``, ``doc/layout_m7.png``, ``doc/layout_eco.png``
     - ``make picture``

Integration should note the following:

- The kit's memories have no layout, so the three macro masters are empty
  cells in the GDS. The chip's memories replace them, and their timing views
  are typical only, with a 10% derate at every corner.
- The kit has one set of extraction rules, so the three parasitics files carry
  the same wires, and the corners differ in their cells alone.
- The netlist holds the taps, fillers and decaps along with the logic, and no
  supply connections.
- The block's constraints are for timing the block alone. Each port delay in
  them refers to a register inside the block that stands for the mean clock
  arrival.

In run V02 the abstract blocks every layer in use over the whole die and
leaves M7 open only on the reserved tracks, and its supply pins are the M9
straps alone. Each timing view's header gives the voltage and temperature of
its corner (SS 0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C).

The GDS holds the die's outline on layer 235/0, the platform's die-area
layer, so its extent is the die, 240.192 x 123.120 um, the abstract's size.
The stream stops with an error if the extent and the DEF's die area differ
(record G01). The GDS and the abstract share their origin.

1650 MHz grade (release 2.0)
============================

Release 2.0 is a faster speed grade of the same block: release 1.1's function,
laid out anew with ``clk`` at 606 ps (1.65 GHz at SS) in ``func`` and
``bist``. It takes release 1.1's place in the chip unchanged. Outline, pins,
pin order, bumps, grid, reserved M7 tracks, scan, TAP and BIST are as
described above, and sign-off's frozen check holds the ports, pins, pin order
and outline against release 1.1's final layout. Its abstract has exactly
release 1.1's pins: ``scripts/compare_lef_pins.py`` found 771 pins and 844
shapes of equal names, order, directions, layers and coordinates, and no
difference, on the abstract of run R04 against release 1.1's
(``make grade-compare-lef``); the two files are byte-identical. The figures
of this section come from run R04, the release run of 2.0 (``make signoff`` with the release bars
from a clean checkout of the release commit), whose final layout is W06's,
unless a row names another.

To use the grade, the chip changes only its timing and power views:

- the grade's timing views, parasitics and constraints in place of release
  1.1's (the same names, under ``build/grade/views``);
- the core clock at 606 ps in ``func`` and ``bist``, with the same
  uncertainty (20 ps setup, 8 ps hold); shift stays at 5 ns and ``tck`` at
  20 ns;
- the supply current below, and the drop budget against it.

The port budgets outside the block stay in picoseconds (ingress 267 ps, free
return 300 ps, descriptor 333 ps from the mean clock arrival), so the block's
own share of each port path is 60 ps shorter than at 1.5 GHz. The crossing
bound of both resets and of the BIST request and status is one core period,
606 ps, in every mode, and the scan ports have 242 ps of the core period in
``func`` and ``bist``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 1.1
   * - ``clk`` period, ``func`` and ``bist``
     - 606 ps
     - 666 ps
   * - ``clk`` insertion in the timing views, SS / TT / FF (ps)
     - 345.3 to 420.5 / 255.2 to 308.8 / 203.1 to 243.7
     - 332.1 to 390.6 / 244.8 to 286.9 / 194.2 to 229.7 (V02)
   * - Mean clock arrival at registers, SS / TT / FF (ps)
     - 378.5 / 278.2 / 220.5
     - 358.8 / 264.2 / 210.2 (W04)
   * - Worst port register off the mean, SS (limit 5% of the period)
     - +15.6 ps of 30.3, 0 of 1,712 over
     - +13.9 ps of 33.3, 0 of 1,712 over (W04)
   * - Setup slack at SS, ``func`` and ``bist``
     - +4.7 ps
     - +21.0 ps (W04)
   * - Hold slack at FF, every mode
     - +7.5 ps
     - +6.9 ps (W04)
   * - Power at full load, TT
     - 39.71 mW, about 56.7 mA a rail at 0.70 V (estimate)
     - 36.22 mW, about 52 mA (W04, estimate)
   * - Of which macros
     - 17.15 mW (estimate)
     - 15.66 mW (W04, estimate)
   * - Macro full-access estimates, 128x64 / 64x64 / 256x64
     - 2.2 / 1.76 / 2.64 mW, 0.05 mW with the enables low
     - 2.0 / 1.6 / 2.4 mW, 0.05 mW
   * - Idle and quarter-load standard-cell power against full load (limits 15% and 40%)
     - 14.0% and 35.9%
     - 13.4% and 35.5% (W04)
   * - Static drop at full load, VDD / VSS (limit 2.4%)
     - 1.59% (11.1 mV) / 1.22% (8.6 mV), estimate
     - 1.39% / 1.11% (W04, estimate)

The clock gates of the egress descriptor queue and of the ingress order
entries are split, in SLVT, so that their own clock pins sit lower in the
tree: into 16 gates of up to 64 registers (trial G05; W05's layout had 28 of
up to 32, which padded the always-running tree and missed the idle power
limit). This is inside the block and changes nothing at its pins. The grade's
insertion at SS is 13 to 30 ps later than release 1.1's and its mean arrival
20 ps later (table above), so the chip balances its tree against the grade's
views, not release 1.1's.

Hand-off views of release 2.0 are built by ``make grade-views`` into
``build/grade/views``, with the same files as release 1.1's (GDS, abstract,
timing views at SS, TT and FF, netlist, parasitics, constraints of each mode),
and ``make grade-layout`` builds the final layout into
``build/grade/flow/final``. ``make picture`` draws ``doc/layout_1650.png`` and
``doc/layout_1650_m7.png``.

Power recovery of the grade (release 2.1)
=========================================

Release 2.1 is release 2.0 with less standard-cell power: the same function,
clock (606 ps in ``func`` and ``bist``), outline, pins, pin order, bumps, grid,
reserved M7 tracks, scan, TAP and BIST. Sign-off's frozen check holds its
ports, pins, pin order and outline against release 2.0's final layout, and its
abstract has exactly release 2.0's pins (``make lp-compare-lef``: 771 pins and
844 shapes, 0 differences; the two files are byte-identical). Inside, two RTL
patches add clock gates in front of registers that were clocked while they
held; they change no register's value in any cycle, and release 2.1's RTL is
proved equal to release 2.0's (``make lp-patch-proof``). The figures of this
section come from run W10 (``make signoff --record`` from a clean checkout of
``87edabc``), unless a row names another.

To use release 2.1 in place of 2.0, the chip changes only its timing and power
views:

- release 2.1's timing views, parasitics and constraints (the same names,
  under ``build/lp/views``); the constraints are release 2.0's, byte for byte;
- the supply current below, and the drop budget against it;
- the clock tree's balance against release 2.1's insertion, which is 33 to
  47 ps earlier than release 2.0's at SS, and its mean arrival 36 ps earlier.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.0
   * - ``clk`` insertion in the timing views, SS / TT / FF (ps)
     - 312.4 to 373.0 / 227.1 to 270.6 / 178.8 to 213.6
     - 345.3 to 420.5 / 255.2 to 308.8 / 203.1 to 243.7
   * - Mean clock arrival at registers, SS / TT / FF (ps)
     - 342.4 / 251.0 / 198.3 (W10)
     - 378.5 / 278.2 / 220.5
   * - Worst port register off the mean, SS (limit 30.3 ps)
     - +25.5 ps, 0 of 1,712 over
     - +15.6 ps, 0 of 1,712 over
   * - Setup slack at SS, ``func`` and ``bist``; hold at FF, every mode
     - +4.0 ps; +7.5 ps
     - +4.7 ps; +7.5 ps
   * - Power at full load, TT
     - 37.30 mW, about 53.3 mA a rail at 0.70 V (estimate)
     - 39.71 mW, about 56.7 mA (estimate)
   * - Of which standard cells / macros
     - 20.16 / 17.14 mW (macros estimate)
     - 22.56 / 17.15 mW
   * - Standard-cell power at quarter load and idle
     - 6.82 mW (33.8% of full) and 2.26 mW (11.2%)
     - 8.10 mW (35.9%) and 3.16 mW (14.0%)
   * - Static drop at full load, VDD / VSS (limit 2.4%)
     - 1.47% (10.3 mV) / 1.31% (9.2 mV), estimate
     - 1.59% / 1.22%, estimate

The insertion columns are read from the views' clock tree paths of ``clk`` at
zero input slew, rising edge, as for release 2.0.

Hand-off views of release 2.1 are built by ``make lp-views`` into
``build/lp/views`` (GDS, abstract, timing views at SS, TT and FF, netlist,
parasitics, constraints of each mode), and ``make lp-layout`` builds the final
layout into ``build/lp/flow/final``. ``make picture`` draws
``doc/layout_1650_lp.png`` and ``doc/layout_1650_lp_m7.png``.

Core reset mend (releases 1.2 and 2.2)
======================================

Releases 1.2 and 2.2 are releases 1.1 and 2.1 with the core reset mend, each
laid out anew in the same outline, pins, pin order, bumps, grid and reserved
M7 tracks, with the same clock, scan, TAP and BIST. Sign-off's frozen check
holds ports, pins, pin order and outline against the layout that each
replaces (release 1.0's for 1.2, whose pins release 1.1 kept), and each
abstract is byte-identical to the one before (``make r12-compare-lef`` and
``make r22-compare-lef``: 771 pins and 844 shapes, 0 differences). The
figures of this section come from runs W14 (release 1.2) and W15 (release
2.2), ``make signoff`` with ``--record`` from a clean checkout of
``1b121a5``.

The function differs only around a core reset, as the interface
specification's sections Reset and Test access port give it: a short
``rst_n`` pulse that the block takes is a full core reset, BIST_RUN loaded
while ``rst_n`` is low runs after the fill, and ``ingress_ready`` and
``free_ready`` rise one cycle later after a reset than in releases 1.1 and
2.1.

To use a new release in place of the old one, the chip changes only its
timing and power views (the same names, under ``build/r12/views`` and
``build/r22/views``; the constraints are the replaced release's, byte for
byte), the supply current below, and the clock tree's balance against the new
insertion.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2 (W15)
     - Release 2.1 (W10)
     - Release 1.2 (W14)
     - Release 1.1 (W04)
   * - ``clk`` insertion in the timing views, SS / TT / FF (ps)
     - 331.7 to 383.7 / 241.1 to 282.7 / 189.7 to 224.8
     - 312.4 to 373.0 / 227.1 to 270.6 / 178.8 to 213.6
     - 354.3 to 398.7 / 263.2 to 294.3 / 210.1 to 235.5
     - 332.1 to 390.6 / 244.8 to 286.9 / 194.2 to 229.7
   * - Mean clock arrival at registers, SS / TT / FF (ps)
     - 357.1 / 262.5 / 208.2
     - 342.4 / 251.0 / 198.3
     - 395.1 / 289.8 / 229.8
     - 358.8 / 264.2 / 210.2
   * - Worst port register off the mean, SS
     - +13.4 of 30.3 ps
     - +25.5 of 30.3 ps
     - +12.5 of 33.3 ps
     - +13.9 of 33.3 ps
   * - Setup slack at SS, ``func`` and ``bist``; hold at FF, every mode
     - +1.5 ps; +5.9 ps
     - +4.0 ps; +7.5 ps
     - +21.3 ps; +6.8 ps
     - +21.0 ps; +6.9 ps
   * - Power at full load, TT, of which macros (estimate)
     - 37.31 mW, 17.13 mW
     - 37.30 mW, 17.14 mW
     - 36.02 mW, 15.66 mW
     - 36.22 mW
   * - Standard-cell power at full and quarter load and idle
     - 20.18 / 7.11 / 2.66 mW
     - 20.16 / 6.82 / 2.26 mW
     - 20.36 / 7.20 / 2.69 mW
     - 20.55 / 7.30 / 2.76 mW
   * - Static drop at full load, VDD / VSS (limit 2.4%, estimate)
     - 1.27% / 1.15%
     - 1.47% / 1.31%
     - 1.51% / 1.21%
     - 1.39% (worst rail)

Hand-off views are built by ``make r22-views`` and ``make r12-views`` into
``build/r22/views`` and ``build/r12/views``, and ``make r22-layout`` and
``make r12-layout`` build the final layouts into ``build/r22/flow/final`` and
``build/r12/flow/final``. ``make picture`` draws ``doc/layout_1650_r22.png``
(``RELEASE=1.2``: ``doc/layout_r12.png``).
