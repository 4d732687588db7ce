=============================================
G01 to G05: closing the 1650 MHz grade
=============================================

After the baseline (record B01), the grade was laid out anew from release
1.1's RTL: synthesis at 606 ps, the released floorplan script (same outline,
pins and macro plan), placement, tree, routing and the ECO stage, all in
``build/grade`` by ``make grade-layout`` with 8 threads. Figures are the
flow's timer at the end of the ECO stage, setup at SS in ``func``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup SS
     - TNS
     - Hold FF
     - SLVT
     - Cells
   * - B01
     - release 1.1's layout, timed at 606 ps
     - -45.7
     - -8,697
     - \-
     - 6.63%
     - 75,112
   * - G01
     - synthesis, placement, tree and repair at 606 ps
     - -59.2
     - -194
     - +7.9
     - 7.17%
     - 74,942
   * - G02
     - egress and ingress order-entry clock gates split into clones of up
       to 32 registers (ICGx1, regular threshold)
     - -37.3
     - -257
     - +8.3
     - 6.57%
     - 73,326
   * - G03
     - the gates and their clones in ICGx4, SLVT
     - +2.9
     - 0
     - +7.5
     - 11.01%
     - 71,743
   * - G04
     - G03 with scan chains that end on no flop fed through a port's
       input buffer
     - +8.4
     - 0
     - +8.4
     - 9.97%
     - 74,943

G01: the first synthesis stopped short
======================================

The first synthesis read none of the released port and clock files that the
grade's constraints source from the folder above their own: the synthesis
tool reads only from the constraint file's folder unless told more
(its message is in ``tools/README.rst``). It timed only
``rst_n`` and gave a netlist that placement started at -1,636 ps. The
synthesis script now takes further folders from ``SYNTH_SDC_DIRS``, which the
grade sets and the released flows leave unset; their netlists rebuilt with it
are byte for byte the ones before (md5 ``e9799e5a``, ``18c7b528``).

With the constraints read, synthesis met the estimate with 1 ps in hand
(55,857 cells) and the flow closed every register path. What stayed open
came in at the ports:

.. code-block:: text

   u_egress.gen_entry[0].u_entry_gate.u_icg/ENA   required 758.08  actual 817.24  -59.16
   u_egress.gen_entry[1].u_entry_gate.u_icg/ENA   required 760.49  actual 816.33  -55.85
   u_egress.gen_entry[2].u_entry_gate.u_icg/ENA   required 779.88  actual 819.69  -39.81
   u_egress.u_head_gate.u_icg/ENA                 required 782.20  actual 804.32  -22.12
   u_egress.read_pointer[0]$_DFFE_PP_/D           required 921.04  actual 937.98  -16.94

Each of the gate paths starts at ``desc_ready``, whose budget outside is 333
ps from the mean clock arrival, and passes three cells (70 ps) to the gate's
enable. Each gate clocks 128 registers, so the tree puts its clock pin 177 ps
ahead of the registers' mean, and the latch-based gate wants 63 ps of setup
before that edge. Even with no logic at all, the path would have had 4 ps.
Sizing and thresholds on the data side can't close it, but a shallower
subtree under the gate can. The pointer path is the same port with two hold
buffers (54 ps at SS) that the hold repair put on its D pin, where the
pointer's clock arrives 35 ps after the mean at FF.

G02: the gates split
====================

``flow/clone_gates.tcl`` splits each named gate before the tree into clones
that drive at most 32 registers each, grouped by place, with the gate's
clock, enable and scan enable. The egress gates became 4 gates each and the
ingress order-entry gates 3 each (20 clones). The gates' required times moved
by about 35 ps, but the enable's wider fanout took 9 ps of it back, and the
head gate's third clone stayed at -37.3 ps.

G03: low-threshold gates
========================

The regular-threshold ICGx1 sets up in 57 to 63 ps at SS and the SLVT ICGx4
in 35 to 41 ps, with about a third less delay from clock to gated clock at
the loads of a clone. With the named gates and their clones in ICGx4 SLVT,
every path met: +7.5 ps at the tree, +3.0 ps at global route and +2.9 ps
after the ECO stage, with hold at FF +7.5 ps. The router left 0 violations,
and overflow after global route was at the released flow's level (39 tracks
on 39 edges, against 21 on 20 for release 1.0). The SLVT share rose to 11.0%,
of which the 28 gates are a trace. The rest came from the setup repair.

Nothing in the RTL changed. The grade's RTL is release 1.1's.

T03: the whole run on G03
=========================

A whole sign-off run on G03 in the working tree (``--out build/signoff-t03``,
-j 6) passed slack (+11.0 ps at SS, hold +6.0 ps at FF), electrical, clocks,
sdc, constrained, frozen, goals, equiv, rtl, gatesim, mutants, coverage, drc,
lvs and routing, and failed three checks:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 409 s
         fail reset/rst_n: rst_n to u_rst_sync.stage_1: stage 1 of 2 (u_rst_sync.stage_1) must feed one
              flip-flop of its own clock and nothing else, and feeds scan_out[9], u_rst_sync.stage_2
   ERROR power        0 of 1 items passed, 241 s
         error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=0.606, ...
   ERROR ir           0 of 1 items passed, 241 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for format_selector_1650: run once with --record, and commit it

Scan chain 9 ended on the core reset synchronizer's first stage. The
stitching script already keeps that flop off a chain's end when its D net
holds a port, but placement puts an input buffer between ``rst_n`` and the
flop. The rule now counts a port's input buffer as the port. The released
chains end on internal registers, which the rule leaves as they were.

The grade's bench runs carry ``+period_ns=0.606``, and sign-off names each
run by all its plusargs, so the power run of the shared settings
(``test=workload``) matched none. Each configuration now names its own power
run, and the grade's idle and quarter-load runs add the period the same way.
The record row is written by the whole run with ``--record``.

G04
===

With the stitching rule, chain 9 ends on the synchronizer's second stage, and
the layout otherwise follows G03's steps. Its flow timer read +8.4 ps at SS
and +8.4 ps hold at FF; sign-off's slack check +10.3 ps and hold +8.2 ps, and
crossings 12 of 12. Sign-off's power check on G04, with the run named by its
period, passed 4 of 4 at 40.27 mW (``--out build/signoff-p04``). Its final
DEF (md5 ``b4a2547b...``) is the one that the clean checkout of W05 built.

Releases 1.0 and 1.1 after the grade's changes (Q02)
====================================================

The grade's changes touch scripts that the released flows share, each behind
a variable that the released flows leave unset. A clean clone of 9843404
rebuilt both released layouts with ``make eco-layout THREADS=8`` in 12.5
minutes:

.. code-block:: text

   1183c42bba620de041bc0b6d0ed4ffe7  build/flow/final/format_selector.def       (W04: the same)
   3c7842255514811480c4796895922b5d  build/eco/flow/final/format_selector.def   (W04: the same)

Release 1.1's configuration, with its settings now split between its own
file and the file shared with the grade, was run in part on that build:
rebuilt, design, frozen (7 of 7), slack (+21.0 ps, hold +6.9 ps), sdc,
constrained and record (5 of 5) passed. Goals reported five of eight; the
other three need the bench and layout figures that a partial run does not
measure. The scan stitching rule came after this rebuild, and W05 rebuilt
both released layouts again from its clean checkout.

G05: gates of up to 64 registers
================================

W05's idle power missed its limit (15.8% against 15%, record W05) because the
tree builder padded the always-running tree to balance the 20 split gates of
up to 32 registers. Run alone on W05's placement, the tree stage gave 128
buffers with gates of up to 64 registers (8 clones), against 259 with 20
clones. G05 is G04 with ``GRADE_GATE_CLONE_SINKS`` at 64, built in a clone of
399e4ff through the ECO stage (``make grade-layout GRADE_GATE_CLONE_SINKS=64
THREADS=8``) and judged by sign-off's slack and power checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - G04 and W05 (32)
     - G05 (64)
   * - Always-running tree after the tree stage
     - 259 buffers (35 BUFx12, 86 BUFx8, 138 BUFx4)
     - 128 buffers (38, 71, 19)
   * - Flow timer after the ECO stage, setup SS / hold FF
     - +8.4 / +8.4 ps
     - +1.5 / +8.8 ps
   * - Sign-off's slack check, setup SS / hold FF
     - +10.3 / +8.2 ps
     - +4.7 / +7.5 ps
   * - Full-load power (cells)
     - 40.27 mW (23.12)
     - 39.71 mW (22.56)
   * - Idle power (cells)
     - 4.96 mW (3.66), 15.8%
     - 4.46 mW (3.16), 14.0%
   * - SLVT, cells
     - 9.97%, 74,943
     - 10.17%, 75,322
   * - Router violations
     - 0
     - 0

From the reports (``--out build/signoff-slack``, ``signoff-full``,
``signoff-idle`` in the trial's clone):

.. code-block:: text

   PASS  slack        69 of 69 items passed, 648 s
   figures: period_ns=0.606 setup_slack_ns=0.004691 hold_slack_ns=0.007486
   total: 39.71 mW on the run test=workload,period_ns=0.606, mode func, corner TT
   total: 4.457 mW on the run test=idle,period_ns=0.606, mode func, corner TT
   power_ratios: idle    cells    3.157 mW,  14.0% of full load 22.563 mW, limit 15%: PASS

The idle figures come from sign-off's power check on the idle run with its
window (``-D power_run=test=idle,period_ns=0.606``), as the power reports take
them; the quarter-load run was not made for G05. The enable paths close with
less in hand: the worst path at the tree stage was the head gate's first
clone at -11.0 ps, which the repair on global routes closed.

The grade's settings now split the gates into up to 64 registers (3f0fb17).
A clean-clone CI run at that commit (C05) built the same layout (final DEF
md5 ``b5a54220...``, G05's) and passed in 25 minutes, with the flow's router
and slack checks, the early run, the netlist checks and the equivalence (8
clones merged, both proofs exit 0). This layout has had no whole sign-off run
yet, no DRC and no quarter-load run: W05's figures stay those of the layout
of 7746ae8.

