=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later read again case by case. Each row below is
a failing case that held for the plan as first written, with the fix now in the
plan and the interface specification, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane 0 writes a string into table entry ``h`` on page 0, page 1 is all
       zero and leaves ``h`` alone, and page 2 (same parity) reads ``h`` as
       valid and counts a false hit. Random contents after reset or BIST hit
       the same way. The LZ cost comes out low and the class too small.
     - high
     - Validity in flip-flops, one 64-bit vector per page parity, cleared at
       probe start and at reset, set on each write.
     - ``test=random`` (the stale-hash sequence in its vectors); gate-level
       runs from random macro contents.
   * - R2
     - After power-up the first allocation reads a random bitmap word. A BIST
       started with pages in flight runs the lanes and allocator on March data
       and lets a wrong descriptor out.
     - high
     - Bitmap fill after every core reset with the ports not ready until done.
       BIST drains first and needs a core reset afterwards.
     - ``test=reset`` (first allocation after reset is slot 0); ``test=bist``
       (start in mid-page, every earlier descriptor checked).
   * - R3
     - With ``trst_n`` low and TCK stopped the TAP state and instruction stay
       unknown, so the BIST request crosses into the core unknown.
     - high
     - TAP registers reset asynchronously through an assert-asynchronously,
       release-synchronously synchronizer; not scanned.
     - ``test=reset`` (TAP reset with TCK stopped, then IDCODE); the
       four-state reset check.
   * - R4
     - ``desc_ready`` low for 2,000 cycles at full load fills the egress
       queue, but lane 0 keeps finishing pages and overwrites its report.
     - high
     - Backpressure at every stage: a segment enters only into a free buffer,
       a probe starts only with a report entry free, the selector takes a
       report only when it can pass a result on.
     - ``test=backpressure``.
   * - R5
     - At 6 lanes the lines split 11/11/11/11/10/10 and a page takes 704
       cycles against 683. At 4 lanes an ingress at 8 cycles a beat outruns
       the lanes.
     - medium
     - ``LANES`` is 4 or 8. The ingress paces itself to one beat every
       64/``LANES`` cycles.
     - ``test=workload`` goals at 8 lanes; elaboration and a short run at 4
       lanes in the project's own tests.
   * - R6
     - A swap that costs two cycles delays each page's probe by two more
       cycles than the last. Latency passes 600 at about page 22.
     - medium
     - Swap armed ahead of time, position 0 of the next page in the cycle after
       the last position, drain in separate registers.
     - ``test=workload``: 40 consecutive pages, every page's latency and the
       mean interval measured.
   * - R7
     - Four 24 um columns, a 44 um spine and four more give 236 um, wider than
       the 229 um core that 64% and 2:1 allow.
     - high
     - 22 um columns (8.36 um macros and a 13.6 um strip), about 220 um in all.
     - The floorplan check in CI and the placed run.
   * - R8
     - M6 and M8 both run horizontally, so the grid stacks vias through M7. A
       1 um stack covers about 15 M7 tracks, 5 of them reserved.
     - medium
     - M7 via pads and M7 power only on the two free tracks of every three; the
       drop budget counts the smaller via cross-section.
     - The M7 reservation check on the routed database and sign-off's ``ir``
       check (first routed run).
   * - R9
     - The kit's macro Liberty charges 1.345 pJ per clock edge per port, so a
       hash table accessed every cycle draws about 8.2 mW against 1.6 mW.
     - medium
     - Run-time Liberty views with the specified power, made by a committed
       script, marked as estimates.
     - Per-macro power from the workload against the estimates; sign-off's
       ``power`` and ``ir`` checks (first routed run).
   * - S1
     - At full load page N+1's probe starts while page N's report is still
       draining. A descriptor stall of over 500 cycles keeps page N's report
       in place, and page N+1's report overwrites it. Lane 0 then stays a page
       out of step.
     - high
     - Two report entries per lane. A probe reserves one at its start,
       counting reports still in the pipeline, and starts only if one is
       unreserved.
     - ``test=backpressure`` (a gap of over 1,000 cycles at full load).
   * - S2
     - BIST requested after 20 of 64 beats: the ingress is held at once, the
       page can never complete, the drain never ends and the block hangs until
       a core reset.
     - high
     - The ingress takes beats until the page in progress has its beat 63,
       then holds. ``free_ready`` falls at the request, because no page waits
       for a free and a steady stream of frees would keep the drain from
       ending.
     - ``test=bist`` (request in mid-page).
   * - S3
     - All 8,192 slots of a class are taken. Waiting for a free stalls the
       selector and then the ingress, which also carries the configuration
       packet that would install a new region, and nothing moves again.
     - high
     - The allocator never waits. It takes the next larger class with a free
       slot, and marks the page UNCOMPRESSED when none has one.
     - ``test=allocator``; ``test=random`` (region writes with small sizes).
   * - S4
     - A region write while slot 5 of the old region is live: refilled, slot 5
       of the new region is handed out, and a late free of the old slot 5
       frees the new page's slot. A page ahead of the packet would also be
       allocated in the new region.
     - high
     - Configuration packets act in order after every earlier page. A region
       write refills the class's bitmap. Descriptors and frees carry the
       region number, and a free for another region is ignored as stale.
     - ``test=allocator`` (stale frees); ``test=config`` and ``test=random``
       (order of a region write against pages).
