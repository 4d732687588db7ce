====================================================
Page compression format selector: interface
====================================================

This is what is seen at the block's ports and registers. It is written to be
verified from. Sizes are for ``LANES`` = 8, with the 4-lane values where they
differ.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.5 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ingress_valid``
     - in
     - 1
     - ``clk``
     - beat offered
   * - ``ingress_ready``
     - out
     - 1
     - ``clk``
     - beat taken when valid and ready are both high
   * - ``ingress_data``
     - in
     - 512
     - ``clk``
     - one 64-byte line, or a configuration packet
   * - ``ingress_tag``
     - in
     - 16
     - ``clk``
     - request tag
   * - ``ingress_type``
     - in
     - 2
     - ``clk``
     - 0 page beat, 1 configuration read, 2 configuration write, 3 reserved
   * - ``desc_valid``
     - out
     - 1
     - ``clk``
     - descriptor or reply offered
   * - ``desc_ready``
     - in
     - 1
     - ``clk``
     - taken when valid and ready are both high
   * - ``desc_data``
     - out
     - 128
     - ``clk``
     - descriptor or configuration reply
   * - ``free_valid``
     - in
     - 1
     - ``clk``
     - free offered
   * - ``free_ready``
     - out
     - 1
     - ``clk``
     - free taken when valid and ready are both high
   * - ``free_data``
     - in
     - 64
     - ``clk``
     - slot to free
   * - ``tck``
     - in
     - 1
     -
     - test clock, at most 50 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low; works with ``tck`` stopped
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - TAP inputs, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - TAP output, changes on the rising edge
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs

Every handshake is valid/ready. A transfer happens on a rising edge of ``clk``
where both are high. A valid output stays high with its data unchanged until it
is taken. Every ready and valid output comes straight from a register. No port
asserts ready or valid while the logic behind it is in reset.

Page ingress
============

A page is 64 beats of type 0. Beat ``k`` carries line ``k`` (bytes ``64k`` to
``64k+63``): byte ``64k + 8w + i`` is ``ingress_data[64w + 8i + 7 : 64w + 8i]``.
The page's tag is the tag of its first beat. Beats of one page need not be
consecutive cycles, and configuration packets may come between them.

The block takes at most one beat every 64/``LANES`` cycles on average (8 at 8
lanes), with two beats of buffering, so one page every 512 cycles (1024 at 4
lanes) at full load. From idle it takes two beats in consecutive cycles.

Configuration packets
=====================

A configuration packet is one beat of type 1 (read) or 2 (write):

.. list-table::
   :header-rows: 1

   * - Bits of ``ingress_data``
     - Field
   * - 7:0
     - register address
   * - 127:64
     - write data
   * - others
     - ignored

Its reply comes out on the descriptor port with the packet's tag. A beat of
type 3 is taken and dropped with no reply. It is counted in ERRORS in order
with the other requests, so a read of ERRORS counts every reserved beat taken
before the read and none taken after it.

Order
-----

Descriptors and replies leave in the order in which their requests completed
at the ingress: a page completes with its beat 63, a configuration packet with
its only beat. So:

- a configuration packet acts after every page whose last beat came before it
  and before every page whose last beat comes after it;
- a configuration packet in the middle of a page acts before that page, and
  its reply leaves before the page's descriptor;
- a region write applies to every later page, and not to any earlier one, even
  if the earlier page is still being probed.

Registers
=========

Registers are 64 bits, addressed 0 to 11. A read of an address above 11, or a
write to an address above 11 or to a read-only register, has no effect and
gets a reply with the error bit set and data 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ID
     - RO
     - ``0x0000_0008_5043_5301``
     - 31:0 ``0x50435301``, 39:32 ``LANES``
   * - 1
     - PAGES
     - RO
     - 0
     - 31:0 page descriptors queued since reset, wrapping
   * - 2
     - ERRORS
     - RO
     - 0
     - 15:0 stale frees, 31:16 invalid frees, 47:32 reserved-type beats; each
       saturates at ``0xFFFF``
   * - 3
     - (none)
     - \-
     - \-
     - any access gets an error reply
   * - 4 to 7
     - REGION0 to REGION3
     - RW
     - 0
     - 15:0 region number, 29:16 region size in slots as written; others
       read 0
   * - 8 to 11
     - FREE0 to FREE3
     - RO
     - 8192
     - 13:0 free slots of the class in its current region

A region size of 0 or above 8192 means 8192 slots. A write to REGION\ *c*
sets the class's region number and size and marks slots below the size free
and all others used, so the class's free count becomes the size. Slots of the
old region are forgotten: later frees that name the old region are stale. The
reply leaves once the new bitmap is in place (135 cycles after the write's
beat when nothing is ahead of it).

Descriptor port
===============

Bit 127 tells a page descriptor (0) from a configuration reply (1).

Page descriptor:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - SAME: the repeated 64-bit word; other formats 0
   * - 79:64
     - tag
   * - 82:80
     - format: 0 ZERO, 1 SAME, 2 BDI, 3 LZ, 4 UNCOMPRESSED
   * - 84:83
     - class: 0 for 512 B, 1 for 1 KB, 2 for 2 KB, 3 for 3 KB
   * - 97:85
     - slot
   * - 113:98
     - region number
   * - 126:114
     - cost in bytes
   * - 127
     - 0

ZERO, SAME and UNCOMPRESSED pages take no slot, and their class, slot and
region fields are 0. The cost field holds the estimate that chose the format:
0 for ZERO, 8 for SAME, and for the others the smaller of the BDI and LZ costs.
For UNCOMPRESSED this is above 3072, unless every class from the requested one
up was full.

Configuration reply:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - read: the register; write: the register after the write
   * - 79:64
     - tag
   * - 87:80
     - address
   * - 88
     - 1 for a write, 0 for a read
   * - 89
     - error
   * - 126:90
     - 0
   * - 127
     - 1

An error reply echoes bits 7:0 of the packet's address and its read or write
type.

Formats and costs
=================

Bytes are numbered as in Page ingress.

ZERO
  Every byte of the page is 0. Cost 0.

SAME
  Not ZERO, and all 512 64-bit words are equal. Cost 8.

BDI
  32 plus the sum over the 64 lines of the line size: 0 if every word of the
  line is 0; else 8 if every word equals the line's first word ``w0``; else the
  smallest of 16 (base 8, delta 1), 20 (base 4, delta 1), 24 (base 8, delta
  2), 34 (base 2, delta 1), 36 (base 4, delta 2), 40 (base 8, delta 4) whose
  condition holds; else 64. Base ``B``, delta ``D`` holds when every
  ``B``-byte element of the line, minus the line's first ``B``-byte element,
  modulo ``2^(8B)`` and read as signed, lies in ``[-2^(8D-1), 2^(8D-1)-1]``.

LZ
  The sum over lanes of the lane cost. A lane ``j`` covers bytes
  ``jS`` to ``jS+S-1`` of the page, ``S`` = 4096/``LANES``, called ``s[0]`` to
  ``s[S-1]``. Start with 64 empty table entries. For ``p`` = 0 to ``S``-4 in
  turn, let ``x = s[p] + 2^8 s[p+1] + 2^16 s[p+2] + 2^24 s[p+3]`` and ``h =
  x[5:0] ^ x[11:6] ^ x[17:12] ^ x[23:18] ^ x[29:24] ^ x[31:30]``. Position ``p``
  is a hit if entry ``h`` holds ``x``. Then, hit or not, entry ``h`` takes
  ``x``. Positions
  ``S``-3 to ``S``-1 are never hits. With ``c = 0`` before position 0, at each
  position ``c`` becomes 4 on a hit and ``max(c-1, 0)`` otherwise; the byte is
  a match byte when ``c > 0``. The lane cost is the number of literal (not
  match) bytes plus 3 times the number of maximal runs of match bytes.

Choice
  ZERO, else SAME, else the cheaper of BDI and LZ (BDI on a tie). A cost above
  3072 gives UNCOMPRESSED. Otherwise the requested class is the smallest whose
  size (512, 1024, 2048, 3072 bytes) is at least the cost.

Allocation
  The slot is the lowest-numbered free slot of the requested class's current
  region. If that class has no free slot, the next larger class with one is
  used, and its class number is reported. If no class from the requested one
  up to class 3 has a free slot, the page is reported UNCOMPRESSED with no
  slot. The allocator never waits for a free.

Free port
=========

.. list-table::
   :header-rows: 1

   * - Bits of ``free_data``
     - Field
   * - 12:0
     - slot
   * - 14:13
     - class
   * - 31:16
     - region number
   * - others
     - ignored

A free marks the slot free again. It is ignored, with no other effect, when:

- its region is not the class's current region (counted as a stale free, even
  if the slot would also be invalid);
- the slot is at or above the region's size, or is already free (counted as an
  invalid free).

Frees, allocations and region refills are applied one at a time by one
engine, and a free is judged against the region that is current when it is
applied. Frees are applied in the order taken. Their order against the
others is:

- a free taken before a page's last beat is applied before that page's
  allocation;
- a free taken after a page's last beat and before its descriptor may be
  applied before or after the page's allocation, so the page may or may not
  get the freed slot;
- a free taken within 64 cycles before a configuration packet's beat, or
  between the beat and its reply, may be applied before or after the packet
  acts (for a region write, before or after its refill). A free taken earlier
  is applied before it.

``free_ready`` stays high while the four-entry free queue has room.

Reset
=====

.. list-table::
   :header-rows: 1

   * - Event
     - Effect at the ports
   * - ``rst_n`` low
     - ``ingress_ready``, ``free_ready`` and ``desc_valid`` fall within four
       cycles and stay low. Pages, frees, descriptors and replies not yet taken
       are lost. Registers return to their reset values. A BIST stops and its
       status clears. The TAP is not affected. A low pulse that spans two
       rising edges of ``clk`` is always a core reset; a shorter one is a core
       reset or none.
   * - ``rst_n`` rises
     - at most 270 cycles after ``rst_n`` rises, ``ingress_ready`` and
       ``free_ready`` rise. Every slot of every class is
       free. A beat or free offered in the first cycle of ready is taken.
   * - ``trst_n`` low
     - the TAP enters Test-Logic-Reset at once, with or without ``tck``, and
       IDCODE is selected. ``tdo`` is 0. The core is not affected; a BIST in
       progress goes on.
   * - ``trst_n`` rises
     - the TAP leaves reset after two ``tck`` rising edges and then follows
       ``tms``.

Descriptor queue pointers
-------------------------

Behind the head register that drives the descriptor port (``u_egress``), three
queue entries are addressed by a 2-bit read pointer (``read_pointer``) and a
2-bit write pointer (``write_pointer``). After a core reset each pointer holds
0, 1 or 2 and steps from 2 to 0. The value 3 can only be reached from a state
that no reset made, such as a scan load or an upset. Every value has a defined
outcome:

.. list-table::
   :header-rows: 1

   * - Pointer
     - Value
     - Where the queue uses it
     - Next value after that use
   * - read
     - 0, 1, 2
     - the head register loads that entry
     - 1, 2, 0
   * - read
     - 3
     - the head register loads 0 in all 128 bits
     - 0
   * - write
     - 0, 1, 2
     - that entry takes the pushed descriptor
     - 1, 2, 0
   * - write
     - 3
     - no entry is written, so the pushed descriptor is lost
     - 0

A pointer keeps its value in a cycle that does not use it, 3 included. The
entry count (``buffer_count``) moves in the same way for every pointer value,
and the head (``head_data``, valid in ``head_valid``) loads from an entry only
when the count is not 0. With a count of 0 it takes the pushed descriptor
directly.

The zero word leaves as a page descriptor of format ZERO with tag 0. After a
lost write, the count holds an entry that was never written, so that entry's
older content leaves in its place. The pointers and the count stay out of step
in this way until the next core reset.

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, except that
``tdo`` changes on the rising edge of ``tck``, half a cycle ahead of the
standard's falling edge, that the controller ignores the first two rising
edges of ``tck`` after ``trst_n`` rises, and that the IDCODE's manufacturer
identity (bits 11:1) is 0. A master that samples ``tdo`` on the rising edge sees
the same bits. Outside Shift-IR and Shift-DR, ``tdo`` is 0. Capture-IR loads
``0001``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0001``
     - IDCODE (after reset)
     - 32 bits, ``0x15053001``
   * - ``0100``
     - BIST_RUN
     - 1-bit bypass
   * - ``0101``
     - BIST_STATUS
     - 27 bits (15 at 4 lanes): bit 0 done, bits 26:1 fail per macro
   * - ``1111``, others
     - BYPASS
     - 1-bit bypass

Loading BIST_RUN (Update-IR) requests a BIST. The request stays up while
BIST_RUN is the instruction, and another instruction must be loaded before
BIST_RUN requests another run. A core reset cancels a request made before it,
even with BIST_RUN still loaded. A request made while ``rst_n`` is low or
during the fill waits for the fill. A request made during a run starts another
run when that one ends. When a request waits for the fill, ``ingress_ready``
and ``free_ready`` are high for one cycle as the fill ends. A page begun in
that cycle finishes entering before the drain, and a free taken then is
applied.

A requested BIST holds ``free_ready`` low within seven cycles of ``clk`` after
the Update-IR edge, lets the page in progress
finish entering (up to its beat 63), then holds ``ingress_ready`` low and waits
for every page and configuration packet already taken to leave as a descriptor
or reply. Then it tests every macro, and done rises at most 2,700 cycles of
``clk`` after the last descriptor or reply has left.
``desc_valid`` stays low during the test. Frees are held from the start because
a steady stream of them would keep the allocator busy and the drain would never
end, while no page ever waits for a free.

Capture-DR of BIST_STATUS takes the done bit as seen through a two-stage
synchronizer into ``tck``, and the fail bits only when that done bit is 1
(zeros otherwise). Fail bit ``1 + i`` belongs to macro ``i``:

.. list-table::
   :header-rows: 1

   * - Macro index
     - Macro
   * - 3j
     - lane ``j``, page buffer 0
   * - 3j + 1
     - lane ``j``, page buffer 1
   * - 3j + 2
     - lane ``j``, hash table
   * - 3 ``LANES``
     - bitmap of classes 0 and 1
   * - 3 ``LANES`` + 1
     - bitmap of classes 2 and 3

After a BIST, ``ingress_ready`` and ``free_ready`` stay low until a core reset.

Scan
====

In shift mode (``test_mode`` 1, ``scan_en`` 1) the 16 chains shift at up to
200 MHz from ``scan_in[i]`` to ``scan_out[i]``. Scan flip-flops have only an
inverted output, so a chain may invert its data. With ``test_mode`` 0 and
``scan_en`` 0, ``scan_out`` is not specified.
