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

1650 MHz grade
==============

The grade was reviewed by one reviewer, who had the requirements, the plan's
section on the grade, its draft limits and the released design, and looked for
faults against the budgets and at mode changes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The macros' power views fix the energy of an access at the 666 ps
       period, and the macro power check caps each macro at its specified
       full-access power. At 606 ps a hash table accessed in 99.4% of cycles
       draws 1.69 mW plus 0.05 mW idle, over its 1.6 mW cap, and its access
       rate check is 9.9% off. Taking the energy at 606 ps instead would
       understate full load by about 1.4 mW.
     - medium
     - An access keeps its energy. Full access is 2.2, 1.76 and 2.64 mW at
       1.65 GHz and 0.05 mW with the enables low, and the power views and the
       check take the grade's period.
     - The grade's macro power views at 606 ps
       (``scripts/macro_power_lib.py --period-ns 0.606``) and the macro power
       check at the grade's estimates; sign-off's ``power`` and ``ir`` checks
       on the grade's configuration.
   * - G2
     - The crossing bound is written in as 666 ps, over the grade's 606 ps
       limit. Taken from each mode's own clock, it would be 5,000 ps in
       ``shift``. The scan ports' share in ``func`` and ``bist`` is 242 ps at
       606 ps, but the settings that all releases share already ask for
       266 ps.
     - medium
     - Every bound derived from the core period takes 606 ps in every mode.
       The scan ports' entry moves out of the settings that all releases
       share and into each release's own configuration. The released
       constraints stay byte for byte, and the grade has its own mode and
       crossings files.
     - Sign-off's ``sdc`` and ``constrained`` checks in ``func``, ``bist`` and
       ``shift`` on the grade's configuration; the released constraints held
       by content in CI (``make check-released``).
   * - G3
     - The plan's path table gave the hash-table loop 346 ps at 606 ps, with
       no setup or OCV counted. Net of both it has about 325 ps, and it cannot
       take another stage.
     - low
     - The table gives net figures, and the loop's depth is read against them
       before SLVT is relied on.
     - The grade's baseline run, release 1.1's layout timed at 606 ps (record
       B01), whose path report gives the loop's depth against the
       325 ps.
   * - G4
     - A die of 250.0 x 118.29 um has the same area, so it passes the area
       goal, but it does not fit the chip's slot.
     - low
     - The locked limits hold the die's width and height as well as its area.
       The frozen table keeps ports, pins, pin order and outline against
       release 1.1.
     - The die width and height goals; the grade's frozen check (ports, pins,
       pin order and outline against release 1.1).

One proposal was not taken. A cell ceiling of 76,000 would be the planned size
itself, and synthesis settings alone can move the count by half, so the ceiling
stays at twice the planned size. The limit that matters on this machine, about
110,000 synthesized cells in one level, is watched at each synthesis.

The review found these sound:

- the port budgets at 606 ps, and keeping them in picoseconds;
- hold;
- the macro's derate and its minimum period;
- the 30.3 ps skew bar at the port registers;
- scan shift and TCK;
- the idle and quarter-load ratios measured at 606 ps;
- the static drop after the 10% rise in power;
- throughput and latency counted in cycles.

Power recovery of the 1650 MHz grade
====================================

Release 2.1 was reviewed by one reviewer, who had the requirements, the whole
plan with its section on release 2.1, and the grade's run records, and looked
for faults against the budgets, at limits and at mode changes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With no split the always-running tree has 120 buffers, with clones of
       64 registers 128, so power alone picks no split. The egress and ingress
       order-entry gates take their enables from ports; at 128 registers their
       clock pins ran 177 ps ahead and the ``desc_ready`` enable missed by
       59.2 ps at SS (release 2.0's trial G01), which sizing on the data side
       could not close.
     - high
     - A clone's size and place are chosen by power and by the SS slack of its
       enable; those gates stay at 64 registers or fewer unless a run shows
       the slack.
     - Each tree trial's SS slack on every gate's enable in its record (TR01);
       sign-off's slack check on release 2.1.
   * - P2
     - A patch adds a gate under an egress entry clone. The tree either starts
       the clone earlier by the new gate's delay, so the ``desc_ready`` path
       (4.7 ps in hand) fails, or pads the other branches, as in release
       2.0's first layout (131 more always-running buffers, idle 15.8%). The
       root enable is no later in either case, so a rule on the root enable
       alone passes it.
     - medium
     - Each new gate is judged by the SS slack of every enable above it and by
       the always-running buffer count after the tree stage.
     - The breakdown and trial records (buffer counts, enable slacks: PB01,
       TR01); sign-off's slack check and the idle power report on release
       2.1.
   * - P3
     - Cells at 20.25 mW full, 3.03 mW idle and 7.60 mW quarter give
       ``power_mw`` 37.40 and ratios of 14.96% and 37.5%, so every check
       passes while idle and quarter load miss 2.84 and 7.29 mW.
     - medium
     - Release 2.1's power report step fails on any of the three cell figures
       over its target, as well as on the ratios.
     - The power reports of ``make signoff`` on release 2.1
       (``scripts/power_ratios.py --targets``); ``make power-targets-selftest``,
       in CI, shows this very case failing and a case under the targets
       passing.
   * - P4
     - ASAP7 has no enable flip-flop, so an enable becomes a multiplexer in
       front of a register that is clocked every cycle; the register keeps its
       clock power and gains a cell.
     - low
     - Power patches add clock gates through the clock gate wrapper, with the
       test enable on ``scan_en``, never an enable alone.
     - The breakdown's register classes before and after each patch; scan
       shift and netlist BIST on release 2.1 (``make scan-shift``,
       ``make bist-netlist``, ``make bist-stuck``).
   * - P5
     - The content check of released inputs covers releases 1.0 and 1.1 only.
       Changing the grade's clone settings for release 2.1 would change
       release 2.0's rebuilt layout and release 2.1's frozen start, and CI
       would still pass.
     - low
     - Release 2.0's inputs (the grade's make file with its settings, its
       constraints, configuration, limits and flow variables) join the
       content check; release 2.1 gets its own flow variables and stage
       scripts; release 2.0's final DEF is rebuilt with its recorded md5 at
       release 2.1.
     - ``make check-released`` in CI; the md5 of release 2.0's final DEF
       rebuilt at release 2.1's commit (its release record).

The review found these sound: the three targets and the total (20.30, 7.29,
2.84 and 37.45 mW) and their ratios; quarter load as about a quarter of full
load plus three quarters of idle; cell leakage of about 0.1 mW at TT; the
measurement windows and the per-access macro energy; a new gate's reset, BIST
and scan cases, caught by the next-state proof, scan shift and netlist BIST;
IR drop and SLVT moving the safe way; no leaf pin in the grade's constraints.

Hand-off of releases 2.1 and 1.1
================================

Before releases 2.1 and 1.1 went to chip integration, the hand-off state was
reviewed against what an engineer taking the block would ask first. Four gaps
were found. None of them is a fault in a layout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Id
     - Gap
     - Fix
     - Covered by
   * - R6-1
     - Release 2.1's flow scripts, stage stamps and power-target setting were
       changed after its sign-off run, and its final DEF was then rebuilt only
       from placement, in a working build. Nothing held release 2.1's inputs
       by content.
     - Release 2.1's patches, make file, stage scripts and configuration join
       the content check of released inputs. All four released layouts are
       rebuilt from synthesis in a clean checkout and compared with their
       recorded DEF md5.
     - ``make check-released`` in CI, with a changed input of each release in
       its self-test; record RB01.
   * - R6-2
     - Sign-off's DRC check runs the deck on 65 of the 325 squares of 10 um
       of the die in each run, weighted towards signal wire. Release 2.1's
       GDS had 176 squares through the deck, release 1.1's 218, and the
       window folders of release 1.1's draws were no longer kept.
     - Further seeds of the check on both GDS files until every square has
       been through the deck. Seeds are chosen from the windows that each
       seed cuts, so that each full run adds as many squares as it can.
     - Records D05 and D07 (release 2.1) and D06 and D08 (release 1.1),
       counted by ``scripts/drc_windows.py`` over the kept window folders:
       325 of 325 squares of each GDS, 0 judged markers.
   * - R6-3
     - Release 2.1's draw of the mutants check has seven survivors with no
       equivalence job.
     - Each survivor is read. One that can reach a port gets a test from the
       interface specification, seen to fail on the mutant; the rest get an
       equivalence job on release 2.1's RTL.
     - Record M03; ``signoff/pending`` lists each survivor left undecided.
   * - R6-4
     - The README's status told the history of mends rather than what is
       closed and open at the hand-off commit.
     - The status says what is closed and open at the hand-off commit, and
       the releases table which releases are current.
     - README.

Core reset faults (releases 1.2 and 2.2)
========================================

Two faults of the frozen RTL were found in both current releases, each on
input that the interface specification allows, and eleven rules of the
specification that a reader had to guess.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Id
     - Gap
     - Fix
     - Covered by
   * - R7-1
     - A low ``rst_n`` seen at one ``clk`` edge gave one cycle of
       ``core_rst``. The word bus stage and ``datapath_busy`` reset from it
       and the units one cycle later, so the resets did not overlap and a
       word crossed between them: stalls, wrong descriptors, late ones.
     - ``core_rst`` lasts at least two cycles, so every unit's reset
       overlaps it.
     - ``tests/reset/reset_pulse_tb.sv`` in ``make mend-test``, seen to fail
       on releases 1.1's and 2.1's RTL; record RS01.
   * - R7-2
     - The BIST request's edge register reset to 1, so BIST_RUN loaded
       while ``rst_n`` was low never ran.
     - Through a core reset the edge register keeps its level only while
       the request stays high.
     - ``tests/reset/bist_request_reset_tb.sv`` in ``make mend-test``; record
       RS01.
   * - R7-3
     - The interface specification left open the order among frees, frees
       against register reads, the width of an ``rst_n`` pulse, the fill and
       reply times, the TAP's departures from IEEE 1149.1, requests across a
       core reset, during a run and while they wait for the fill, and the
       bounds on ``free_ready`` and done; the plan did not say when the
       latency limit holds.
     - Each rule is stated once, in the section where a reader looks for it.
     - The core reset benches check the bounds that they touch (fill, seven
       cycles to ``free_ready`` low, 2,700 cycles to done).
   * - R7-4
     - Both faults are in the frozen RTL, which both current releases carry.
     - Releases 1.2 and 2.2, each laid out anew with the mend, each with its
       own configuration and whole sign-off run.
     - Records W13 and W14.
