=========================================
Page compression format selector: plan
=========================================

The selector sits in each tiering engine of the server CPU, one per memory
controller. It takes one 4 KB page at a time from the engine's DMA, estimates
how well each compression format would do on it, picks the cheapest format and
a size class, allocates a slot of that class and returns a 128-bit descriptor.
It is one flat block in ASAP7 at 1.5 GHz (666 ps), with 8 lanes, 26 SRAM
macros and about 76,000 placed cells.

What is seen at the ports and registers is in the interface specification
(doc/interface.rst). This document is the design behind it. Where the two
differ, the interface specification is the contract.

Sizing
======

The sizing parameter is ``LANES``. A lane owns a contiguous segment of
4096/``LANES`` bytes, which is a whole number of 64-byte lines only for 1, 2,
4, 8, 16 and 32 lanes. The page period is 4096/``LANES`` cycles, because a
lane probes one byte position a cycle. With 5 to 7 lanes the longest segment
(11 lines at 6 lanes, 704 bytes) exceeds 4096/6 = 683 cycles, so ``LANES`` is
4 or 8. The plan counts three macros a lane and two in the allocator, which is
26 macros at 8 lanes and 14 at 4.

``LANES`` = 8 is the setting. The first synthesis and placement counts, and why
8 lanes is nearer 76,000 placed cells, are recorded in the run table.

Data flow
=========

A page arrives on the south edge as 64 beats of 512 bits, one line of 64 bytes
a beat. The ingress holds each beat in one of two line registers and sends it
as eight 64-bit words, one a cycle, on a word bus that runs along the south of
the block. Beat ``k`` is line ``k`` of the page and belongs to lane
``k / (64/LANES)``. The lane writes the words into its ping buffer, and its
line analyzer judges the line from the same words. Once the lane's segment has
landed and its previous page is probed, the lane swaps buffers and its LZ probe
walks the segment one byte position a cycle. At the end of the probe the lane
queues a report. The selector takes the reports in lane order, adds them up and
picks the format and class. The allocator finds a free slot, and the egress
sends the descriptor north.

We serialize at the ingress so that 64 bits, not 512, run along the block. A
macro writes 64 bits a cycle, so a lane can take at most one beat every eight
cycles anyway. The ingress paces itself to one beat every 64/``LANES`` cycles
(8 at 8 lanes, 16 at 4), so a page lands in exactly one page period.

Backpressure reaches every stage:

- the ingress accepts a beat that starts a segment only when the lane that owns
  it has a free buffer;
- a lane starts a probe only when one of its two report entries is unreserved;
- the selector takes a lane report only when it can hand a result to the
  allocator;
- the allocator takes a result only when the egress queue has room.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``ingress``
     - handshake, packet type decode, two line registers, word serializer,
       word bus source, order queue of pages and configuration packets
   * - Lane (x ``LANES``)
     - ``lane``
     - buffer writer, ``line_analyzer``, ``lz_probe``, two report entries,
       three RAM wrappers and three ``ram_bist``
   * - Selector
     - ``selector``
     - per-page cost sums, format and class choice
   * - Allocator
     - ``allocator``
     - order sequencer, class summaries, find-first, read-modify-write, free
       queue, region refill, two RAM wrappers and two ``ram_bist``
   * - Egress
     - ``egress``
     - descriptor and reply queue, north handshake
   * - Configuration
     - ``config_regs``
     - ID, count, error, region and free-count registers
   * - Test
     - ``tap_controller``, ``bist_control``
     - IEEE 1149.1 TAP, BIST start, drain and status, crossings
   * - Wrapped cells
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - ICG, two-stage synchronizer, TAP reset synchronizer

Ingress
=======

Page beats (``ingress_type`` 0) are counted 0 to 63. The tag of beat 0 is the
page's tag. Beat ``k`` carries line ``k``, and word ``w`` of the beat is
``ingress_data[64w+63:64w]``. Byte ``b`` of the page is byte ``b mod 8`` (bits
``8(b mod 8)+7`` down to ``8(b mod 8)``) of word ``(b mod 64) / 8`` of line
``b / 64``.

Configuration packets (types 1 and 2) are one beat each and do not advance the
beat count. Type 3 is reserved: the beat is taken and counted in order, with no
reply.

Two line registers let one beat be serialized while the next is taken. The
serializer sends a beat's eight words in eight consecutive cycles. At 4 lanes
it then idles eight cycles, so that each lane receives its words at the rate it
probes.

``ingress_ready`` is a register. It is high when a line register is free, the
order queue has room, a beat that would start a segment finds its lane's
buffer free, the bitmap fill after reset is done and no BIST hold is in force.

Order queue
-----------

Pages and configuration packets leave in the order in which they complete at
the ingress. The ingress pushes a page entry when it takes beat 63 of a page
and a configuration entry when it takes a configuration beat. The allocator
pops the queue in order, so a configuration packet acts after every page whose
last beat came before it and before every page whose last beat follows it. A
configuration packet in mid-page is therefore ordered after the page that was
complete before it and before the page in progress. This never waits on beats
that the DMA has not sent, so it cannot hang.

The queue holds four entries: a page (tag), a configuration packet (tag, read
or write, address, write data) or a reserved beat, which is only counted. At
full load at most two pages are in flight past the ingress.

Line analyzer
=============

Each line is judged from its eight words ``w0`` to ``w7`` as they are written.
The encodings and their sizes in bytes are:

.. list-table::
   :header-rows: 1

   * - Code
     - Encoding
     - Condition
     - Size
   * - 0
     - zero
     - every word is zero
     - 0
   * - 1
     - repeat
     - every word equals ``w0``
     - 8
   * - 2
     - base 8, delta 1
     - every ``wi - w0`` (64-bit, two's complement) lies in [-128, 127]
     - 16
   * - 3
     - base 4, delta 1
     - every 32-bit element minus element 0 lies in [-128, 127]
     - 20
   * - 4
     - base 8, delta 2
     - every ``wi - w0`` lies in [-32768, 32767]
     - 24
   * - 5
     - base 2, delta 1
     - every 16-bit element minus element 0 lies in [-128, 127]
     - 34
   * - 6
     - base 4, delta 2
     - every 32-bit element minus element 0 lies in [-32768, 32767]
     - 36
   * - 7
     - base 8, delta 4
     - every ``wi - w0`` lies in [-2^31, 2^31-1]
     - 40
   * - 8
     - raw
     - always
     - 64

Differences wrap at the element's width. The 32-bit elements of a line are
``w0[31:0]``, ``w0[63:32]``, ``w1[31:0]`` and so on, and the 16-bit ones
likewise. A line takes the smallest size whose condition holds. Sizes differ,
so there is no tie.

For its segment the lane keeps the sum of line sizes, a zero flag (every line
code 0) and a same flag with the segment's first word (every word of the
segment equals the first). The results belong to the buffer the segment was
written to, and travel with it into the report.

LZ probe
========

The probe estimates an LZ coding of the lane's segment of ``S`` =
4096/``LANES`` bytes. Positions ``p`` run from 0 to ``S``-1, one a cycle.

For ``p`` up to ``S``-4 the string is ``x = s[p] | s[p+1]<<8 | s[p+2]<<16 |
s[p+3]<<24``, with ``s`` the segment's bytes. Its hash is six bits:

``h = x[5:0] ^ x[11:6] ^ x[17:12] ^ x[23:18] ^ x[29:24] ^ {4'b0, x[31:30]}``

The position is a hit when table entry ``h`` is valid and holds ``x``. Then
entry ``h`` is written with ``x`` and marked valid. A lookup sees every write
of earlier positions of the same page, so the hardware forwards writes that
have not reached the macro yet. The last three positions are not hashed,
looked up or written, and are never hits.

Each hit covers four bytes. With ``c(-1) = 0``:

- ``c(p) = 4`` if ``p`` is a hit, else ``max(c(p-1) - 1, 0)``;
- byte ``p`` is a match byte if ``c(p) > 0``, else a literal;
- a match run is a maximal run of consecutive match bytes.

The lane's LZ cost is its literal bytes plus 3 for each match run. A match
never reaches across lanes, pages or segment ends.

Table and validity
------------------

The table is a 64x64 1R1W macro per lane. An entry holds ``x`` in bits 31:0
and zeros above. Validity is kept in flip-flops, two 64-bit vectors per lane,
one for each page parity. A probe clears its parity's vector when it starts
and sets an entry's bit on each write. Stale macro contents, from an earlier
page, a reset or BIST, are therefore never taken as a hit, and the previous
page's last writes, which drain while the next page starts, mark only their
own parity.

Pipeline
--------

A lane swaps buffers with no lost cycle. At full load a segment lands in the
same cycle as the lane's last position of the previous page, so the swap is
armed from the ingress's last-word-of-segment flag and from the probe counter
near its end. Position 0 of the next page issues in the cycle after the last
position of the previous one, and the previous page's pipeline drains in
separate registers.

The critical loop is the table read, the 32-bit compare and the forwarding of
the previous position's write. The forwarding select is computed a cycle early,
so only a 2:1 multiplexer sits between the macro's read data and the compare.
The macro's read takes 218 ps, 240 ps with the 10% derate for its typical-only
view, which leaves about 385 ps of the period.

Reports
-------

Each lane has two report entries. A probe reserves one when it starts and
fills it when its pipeline drains, so a probe starts only when an entry is
unreserved. With one entry a lane would stall a page while its report waits
for the selector, and with none reserved a long stall of the descriptor port
would let a later probe overwrite an earlier report.

A report holds the zero flag, the same flag and value, the BDI line-size sum
and the LZ cost.

Selector
========

The selector takes one report from each lane, in lane order, for each page.
It sums the BDI sizes and the LZ costs, ANDs the zero and same flags and
checks that every lane's same value equals lane 0's. Then:

- if every byte is zero, the format is ZERO with cost 0 and no slot;
- else if every 64-bit word is equal, the format is SAME with cost 8, the value
  in the descriptor and no slot;
- else the cost is the smaller of BDI (32 bytes of line codes plus the sum of
  line sizes) and LZ, with BDI taken on a tie;
- a cost above 3072 bytes marks the page UNCOMPRESSED, with no slot;
- otherwise the class is the smallest of 512, 1024, 2048 and 3072 bytes
  (classes 0 to 3) that holds the cost.

Allocator
=========

Each class has a current region of up to 8192 slots. Its free-slot bitmap is
128 words of 64 bits, one bit a slot, 1 for free. Classes 0 and 1 share one
256x64 single-port macro (words 0 to 127 and 128 to 255), and classes 2 and 3
the other. A 128-bit summary per class in flip-flops marks the words that hold
a free slot, and a free count per class gives the number of free slots.

The allocator pops the order queue. For a page it takes the selector's result
and, where the format needs a slot, allocates one:

- the slot is the lowest free one of the class: the lowest summary bit, then
  the lowest free bit of that word, in two find-first stages;
- the word is read, the bit cleared and the word written back, and the summary
  bit follows;
- a class with no free slot passes the request to the next larger class, and
  when classes up to 3 have none the page is marked UNCOMPRESSED. The
  allocator never waits for a free.

A configuration entry is executed on the registers. A region write sets the
class's region number and size and refills its 128 words: slot ``s`` is free
when ``s`` is below the size. The reply leaves after the refill.

Frees arrive on the free port into a four-entry queue and are applied by the
same read-modify-write engine when no allocation or refill is pending. A free
names the class, region and slot. A free for a region other than the class's
current one is ignored and counted as stale. A free of a slot at or above the
region's size, or of a slot already free, is ignored and counted as invalid.

Reads and writes of one bitmap word never interleave, because one engine does
them all in turn. A free taken at the port while an allocation is in progress
may be applied before or after it.

Reset does not reach the macros' contents. After every core reset the
allocator writes all-free into all 256 words of both macros in parallel, sets
the summaries and sets every free count to 8192, before ``ingress_ready`` and
``free_ready`` rise. A core reset therefore frees every slot.

Egress
======

The egress queue holds four 128-bit entries, descriptors and configuration
replies, in the allocator's order. ``desc_valid`` and ``desc_data`` come from
the head register.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.666 ns in ``func`` and ``bist``, 5.0 ns in ``shift``
     - everything but the TAP
   * - ``tck``
     - 20 ns, asynchronous to ``clk``
     - TAP and its data registers

Every register uses the rising edge, including the one that drives ``tdo``.

The core's reset ``rst_n`` is synchronized by two plain flip-flops and then
distributed as a synchronous reset through a register in each unit, so every
core register is scannable. The core reset register holds for at least two
cycles, so each unit's reset, one cycle later, overlaps it even when ``rst_n``
is seen low at a single edge. The TAP must reset while TCK is stopped, so its
registers are reset asynchronously from ``trst_n`` through an
assert-asynchronously, release-synchronously synchronizer. Those registers are
not on the scan chains.

A core reset alone clears every core register: pages, frees, descriptors and
replies in flight are lost, the region registers return to region 0 of 8192
slots, the counters clear, a BIST in progress stops and its status clears. The
TAP is untouched. A TAP reset alone returns the TAP to Test-Logic-Reset with
IDCODE selected and leaves the core running, a BIST in progress included.

The crossings are the BIST request (TAP to core, a level through ``sync_2ff``),
the BIST status (core to TAP, fail bits held while a synchronized done bit
qualifies them) and both reset inputs.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - ``func``
     - 666 ps
     - 0
     - 0
     - functional paths, TAP at 20 ns, BIST select held at 0
   * - ``bist``
     - 666 ps
     - 0
     - 0
     - BIST paths through the RAM wrappers, BIST select held at 1
   * - ``shift``
     - 5 ns
     - 1
     - free
     - shift and capture paths at 200 MHz

Test
====

The test rules follow the Jupiter Europa Orbiter Mission ASIC via FPGA
Guidelines (section 2.2, Scan Path; section 2.3, BIST; section 2.7, Boundary
scan; section 4.6, Initialization):

- every ``clk`` register is on one of 16 scan chains of about equal length,
  stitched by placement. ASAP7's scan flip-flops have only QN and no
  asynchronous reset, which our synchronous resets allow;
- clock gates take ``scan_en`` on their test enable;
- in ``test_mode`` each RAM wrapper holds its macro's enables low and its read
  data register takes the write data register, so scan reaches the logic on
  both sides of the macro;
- each macro has its own March C- engine beside it, 26 in all;
- the TAP starts the engines and reads one fail bit per macro and a done bit.
  The block has no pads, so it has no boundary-scan register.

BIST sequence
-------------

1. The TAP instruction BIST_RUN raises a request level, which the core sees
   through a two-stage synchronizer. A rising edge starts the sequence once the
   bitmap fill after reset is done. Through a core reset the edge register
   keeps the level that the reset met, so a request made during the reset
   waits for the fill and one made before it is cancelled.
2. ``free_ready`` falls at once. A steady stream of frees would otherwise keep
   the allocator busy, and no page ever waits for a free.
3. The ingress keeps taking beats until the page it has begun has its beat 63,
   then holds ``ingress_ready`` low. The core waits until no page is in flight,
   the free queue and the egress queue are empty and every descriptor has left,
   for 16 cycles in a row.
4. The wrappers switch to BIST, the status clears, and all engines start
   together.
5. Each engine runs March C- over its whole macro: up (w0); up (r0, w1); up
   (r1, w0); down (r0, w1); down (r1, w0); up (r0), with all-zero and all-one
   words. The done bit rises when every engine has finished, and a fail bit is
   set for each macro that read a wrong bit.

The functional ports stay not ready after BIST, because the macros then hold
March data. A core reset, which refills the bitmaps, is needed before traffic
resumes.

Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Wrapper
   * - Page buffer, ping and pong
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - 16
     - ``lane_buffer_ram``
   * - LZ hash table
     - ``fakeregfile_64x64`` (1R1W)
     - 8.36 x 28.0
     - 8
     - ``hash_table_ram``
   * - Free-slot bitmaps
     - ``fakeram_256x64`` (single port)
     - 16.72 x 42.0
     - 2
     - ``bitmap_ram``

All signal pins of these macros lie on the left edge on M4, and their M1 to M4
are obstructed. At 8 lanes a segment is 64 words, so each page buffer uses
half its depth. The kit's Verilog models of the fakeregfiles have the wrong
ports, so the project has its own models of all three macros. In them a read
and a write of one address in the same cycle read the old word.

Every RAM sits in its own wrapper module with its input and output registers
and BIST multiplexers. Its ``ram_bist`` is a sibling module, placed at the
macro's pins.

The kit's Liberty views charge 1.345 pJ per clock edge per port, 4 to 5 times
the specified estimates (2.0, 1.6 and 2.4 mW at full access and 0.05 mW with
enables low). Power and IR use a run-time Liberty view of each macro, made by
a committed script from the kit's view, with the kit's timing and the
estimated power. Figures that rest on them are estimates.

Page timing
===========

At 8 lanes the ingress takes one beat every eight cycles and a page lands in
512 cycles. Lane ``j``'s segment has landed about 64(``j``+1)+20 cycles after
the page's first beat. Each lane starts probing as soon as its own segment has
landed and its previous probe has ended, so the lanes run 64 cycles apart and a
lane's report reaches the selector every 64 cycles, in lane order. Both the
ingress and the probe take exactly 512 cycles a page, so one page every 512
cycles has no margin: a bubble at a page boundary is a throughput failure.

Latency is counted from the last beat's handshake to the descriptor's. The
limit is the page period plus 88 cycles, 600 at 8 lanes. It holds while
``desc_ready`` stays high and no region write has been taken since the block
was last idle, with frees, reads and reserved beats at any rate.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Wait in the line register, then eight words
     - 16
   * - Word bus pipeline and buffer write
     - 5
   * - Probe start in the last lane
     - 1
   * - Probe of 512 positions
     - 512
   * - Probe pipeline drain and report to the selector
     - 7
   * - Selector sums, compare and class
     - 4
   * - Allocator find-first and write-back
     - 10
   * - Egress
     - 2
   * - Total (limit 600)
     - 557

At 4 lanes the same steps give about 1,070 cycles against 1,112.

Power
=====

Nearly every register sits behind a clock gate. Each lane has a lane-level
gate, open while the lane writes its segment or probes, and pipeline-level
gates under it. Because these nest, the lane enable is computed one cycle
early by a register placed beside the lane's root gate. The ingress line
registers, selector, allocator registers, egress queue entries and BIST
engines have their own gates. Macro clocks are gated with their enables, so the
macros' power follows their access rate. With no page in flight only the clock
tree down to the gates, the handshake and control registers and leakage remain.

The targets are standard-cell power at TT (0.70 V, 25 C) from testbench
activity on the final netlist: idle at most 15% and quarter load (one page in
four slots) at most 40% of full load, and SLVT at most 28% of cells.

Floorplan
=========

The macros take 7,771 um2 (16 x 280.9 + 8 x 234.1 + 2 x 702.2). With about
9,000 to 10,000 um2 of cells, 64% utilization gives a core of about
26,600 um2, 230 x 115 um at 2:1.

The RTL was frozen at commit 9b717bf. At that RTL the synthesized cells, with
each flop at its scan twin's area, take 9,773 um2, and we allow 5% for taps
and repair before placement ends. 64% utilization and 2:1 then give a core of
236.736 x 118.800 um (widths in steps of 1.728 um, three M7 tracks and 32
sites; heights in steps of 2.16 um, eight rows). The die adds 1.728 um on each
side and 2.16 um at top and bottom: 240.192 x 123.120 um, 29,572 um2. The
outline is now fixed, and after freeze an RTL change needs a reason from a
report, a review or a failing test.

- A spine about 44 um wide runs north to south in the middle. At its north end
  sit the two bitmap macros, pins facing an allocator channel between them,
  with the selector, egress and configuration registers below. At its south end
  sit the ingress line registers and serializer under the ingress pins, which
  are ordered so that bit ``i`` of all eight words of a line lie together.
- Lanes 0 to 3 lie west of the spine and lanes 4 to 7 east of it, each in a
  column about 22 um wide: an 8.36 um macro stack and a 13.6 um logic strip. A
  column stacks its three macros on one side, the hash table nearest the north,
  mirrored so that their pins face the lane's own logic strip. Spine and
  columns take about 220 um, which leaves about 10 um for edge keep-outs and the
  west strip of TAP and BIST control.
- The word bus runs along a south band about 12 um tall, and the lane reports
  cross over the macros on M6 to the spine.
- The TAP, ``bist_control``, scan ports and clock pin are on the west edge.
  Descriptor pins sit on the north edge west of the spine's centre and free
  pins east of it.

Clock tree
==========

The core clock enters on the west edge. The tree is built from LVT buffers
(BUFx4, BUFx8 and BUFx12, with a BUFx12 root), and its wires are estimated and
routed on M5, which has about a third of the resistance of the platform's
default clock estimate. Every macro clock pin is driven by a clock gate of its
own, so the macros are leaves of the register tree and arrive within the
registers' spread. The port registers must arrive within 30 ps of the mean
clock arrival at every corner, because the port budgets count from the mean,
and the tree's skew bound keeps them there. The TAP's tree is small and runs at
20 ns.

Power grid
==========

Signals route on M2 to M7. Every third M7 track over the whole block is kept
free by routing obstructions for the top level's own routes. M8 and M9 carry
only power.

The grid has M1 and M2 rails, M5 and M6 straps (M5 strapping each macro's M4
supply pins) and an M8 and M9 mesh fed at the bump sites. M6 and M8 both run
horizontally, so the grid needs via stacks through M7. Their M7 pads and any M7
power lie only on the two free tracks of every three, never on a reserved one,
and the drop budget counts the smaller via cross-section. The bumps lie on a
50 um grid with VDD and VSS alternating, the first VDD bump at (25, 25) um from
the die's lower-left corner.

The static drop limit is 3% at 1.25 times full-load power. Drop scales with
current, so this is 3% / 1.25 = 2.4% at full-load power, which is what
sign-off measures.

1650 MHz grade
==============

Release 2.0 is a faster speed grade of the same block. It keeps release 1.1's
function, units, macros and pipeline, and we lay it out again in the same
outline, a core of 236.736 x 118.800 um in a die of 240.192 x 123.120 um. Pins,
pin order, bumps and the power grid are those of release 1.1, so the chip can
place the grade in the same slot.

Only ``clk`` in ``func`` and ``bist`` changes, from 666 ps to 606 ps (1.65 GHz
at SS, 0.63 V, 100 C). Scan shift stays at 200 MHz and TCK at 50 MHz. The
uncertainty is still 20 ps for setup and 8 ps for hold.

Port paths
----------

The port budgets come from the neighbours' wires and registers, which do not
speed up with our clock, so we keep them in picoseconds. The block's share of a
port path is the period less the uncertainty and the budget, and it loses the
full 60 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - At 666 ps
     - At 606 ps
   * - Ingress pin to its register
     - 379 ps
     - 319 ps
   * - Free-return pin to its register
     - 346 ps
     - 286 ps
   * - Register to descriptor pin
     - 313 ps
     - 253 ps
   * - Hash-table read to the match register, net of setup and OCV
     - about 385 ps
     - about 325 ps
   * - Port registers from the mean clock arrival
     - within 30 ps
     - within 30 ps

The hash-table row is what remains behind the macro's read, 240 ps with its
derate. It is the one loop in the design that cannot take another stage.

Closing timing
--------------

We close the grade in implementation first:

- synthesis at the grade's period;
- SLVT cells up to the specification's limit of 28% (release 1.1 uses about
  6.6%), gate sizing, and LVT wherever it helps;
- useful skew only inside the block, because the port registers must stay
  within 30 ps of the mean clock arrival.

We change RTL only where a path report at SS shows logic that threshold and
sizing cannot bring under the period. Each change is a patch in
``eco/grade_1650/``, applied after release 1.1's patch to a copy of the frozen
RTL, with the path as its reason. Latency stays at most 600 cycles and the page
interval at 512 cycles.

The nested gating enables also lose 60 ps. Their registers stay beside the
root gates, and we read the clock-gating checks at SS.

Constraints
-----------

A bound derived from the core period takes 606 ps in every mode, whatever the
mode's own clock is. This holds for the crossing bound and for the scan ports'
share in ``func`` and ``bist``, which is 40% of the period (242 ps).

The released constraints must stay byte for byte as they are. The grade
therefore has its own mode files in ``constraints/grade_1650``, which set the
periods and source the released clock, port and derate files, and its own
crossings file.

Power and drop
--------------

A macro access keeps its energy, so the full-access estimates scale with the
clock: 2.2 mW for the 128x64, 1.76 mW for the 64x64 and 2.64 mW for the 256x64,
with 0.05 mW when the enables are low. Full-load power rises by about 10%, and
the static drop with it, to about 1.55% against the 2.4% limit. The idle and
quarter-load ratios are measured with the testbench's clock at the grade's
period.

Build and sign-off
------------------

The grade has its own sign-off configuration, which includes its locked limits.
These hold the die's width and height as well as its area. The configuration's
frozen table starts from release 1.1's final layout and keeps ports, pins, pin
order and outline. The grade's design description is generated from
``design.json`` with the core clock at the grade's period, and every bench run
gets ``+period_ns=0.606``. The grade builds in ``build/grade`` through its own
make targets (``grade-*``), while releases 1.0 and 1.1 keep their flows and
configurations and still build.

The testbench is frozen for the grade. A miss is listed as pending and never
cured by a change to the bench.

Power recovery of the 1650 MHz grade (release 2.1)
===================================================

Release 2.1 is release 2.0 with less standard-cell power: the same function,
bench, clock (606 ps in ``func`` and ``bist``), outline, pins and pin order,
macros and macro plan, and every target of the grade kept. Idle power had one
point in hand (14.0% against 15%), and eight selectors on a chip draw about
318 mW at full load.

Targets
-------

Each at TT, 0.70 V, 25 C, with extracted parasitics, from the locked bench's
runs at 606 ps (``workload``, ``quarter``, ``idle``, each with
``period_ns=0.606``), in the windows that the bench prints and with the same
macro power views as release 2.0. A change of method is not a recovery.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Full-load standard-cell power
     - 22.56 mW
     - at most 20.30 mW (10% less)
   * - Quarter-load standard-cell power
     - 8.10 mW
     - at most 7.29 mW, and at most 40% of full load
   * - Idle standard-cell power
     - 3.16 mW
     - at most 2.84 mW, and at most 15% of full load
   * - Full-load total (sign-off's ``power_mw``)
     - 39.71 mW
     - at most 37.45 mW, the macros unchanged

Cell leakage is about 0.1 mW at TT and 25 C, so threshold swaps are worth
little for these figures; the power is dynamic, and 40% of it at full load
(two thirds at idle) is the clock network.

Order of the work
-----------------

1. A breakdown of release 2.0's power by unit and by class (always-running
   tree, tree behind gates, gates, gated and ungated registers, combinational
   cells, hold buffers, wires) at the three loads, with each gate's enable duty
   and the register groups that are clocked while they hold. It is the budget
   and decides the order (record PB01).
2. The clock network: the tree's leaves and cells, judged at the tree stage by
   the breakdown's classes, by the setup slack of every gate's enable at SS and
   by the always-running tree's buffer count. The egress and ingress
   order-entry gates take their enables from ports; they stay split into
   clones of at most 64 registers, as in release 2.0, because at 128 their
   clock pins ran 177 ps ahead and missed by 59 ps. The port registers stay
   within 30.3 ps of the mean clock arrival.
3. RTL, only where a register group's clock power in the breakdown is the
   reason. The kit has no flip-flop with an enable, so an enable alone becomes
   a multiplexer in front of a register that is still clocked: a register
   that is clocked while it holds gets a clock gate through the clock gate
   wrapper, with its test enable on ``scan_en``. A patch that keeps every
   register's value in every cycle is proved equal to release 2.0's RTL; any
   other is a function change that needs a review first. Each patch lives in
   ``eco/lp/``, applied after release 1.1's patch and the grade's to a copy of
   the frozen RTL. A new gate under another puts its registers one gate
   deeper, so it is judged by the slack of every enable above it and by the
   always-running buffer count after the tree stage, not by its own enable
   alone; the worst path of release 2.0 already ends on a gate's enable
   (+4.7 ps).
4. Recovery on slack after routing, in the ECO stage: cells on paths with
   slack made smaller or given a higher threshold, then setup and hold
   repaired again, so that setup is at least 0 at SS and hold at least 5 ps
   at FF in every mode.

Build and sign-off
------------------

Release 2.1 has its own configuration, ``signoff/format_selector_1650_lp.toml``,
which includes the grade's locked limits unchanged, adds the goal on
``power_mw``, and names its own design description and build folder
(``build/lp``). Its frozen table starts from release 2.0's final layout and
keeps ports, pins, pin order and outline. Its constraints are the grade's, byte
for byte. Its flow variables (``LP_*`` in ``lp.mk``) and its tree and ECO stage
scripts (``flow/lp``) are its own, so the grade's settings and scripts stay as
release 2.0 built them. The power report step of release 2.1 fails on any of
the three standard-cell figures over its target as well as on the two ratios,
because the goal on ``power_mw`` alone lets idle or quarter load miss.
Releases 1.0, 1.1 and 2.0 keep building, and their inputs are held by content
(``make check-released``).

Releases 1.2 and 2.2
====================

Releases 1.2 and 2.2 are releases 1.1 and 2.1 with the core reset mend, in
the same outline, pins and pin order. Each is laid out anew by the flow of the
release it replaces: release 1.2 by the 1500 MHz flow at 666 ps, release 2.2
by release 2.1's flow and settings at 606 ps, with one register pin padded for
hold in its ECO stage (``flow/r22/eco_hold_pins.txt``). Every target of the release it
replaces is kept, release 2.1's power targets included.

The mend is one patch in ``eco/reset/``, applied after the release's own
patches to a copy of the frozen RTL. It changes two things:

- The core reset register takes ``~rst_n_sync | ~rst_n_held``, where
  ``rst_n_held`` is the synchronized reset one cycle later, so a core reset
  lasts at least two cycles. The fill after release takes one cycle more.
- The BIST request's edge register, through a core reset, keeps its value
  only while the synchronized request stays high. A BIST_RUN loaded before the
  reset then starts no run, and one loaded while ``rst_n`` is low is seen as a
  rising edge after the reset.

``make mend-test`` runs the benches of ``tests/reset`` on release 1.1's RTL,
where they must fail, and on releases 1.2's and 2.2's, where they must pass.
Each release has its own configuration (``signoff/format_selector_r12.toml``,
``signoff/format_selector_1650_r22.toml``), build folder (``build/r12``,
``build/r22``) and make rules (``mend.mk``). Its frozen table starts from the
final layout of the release it replaces and keeps ports, pins, pin order and
outline.
