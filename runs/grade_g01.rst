===========================================
G01 to G03: closing the 1650 MHz grade
===========================================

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

G01: the first synthesis stopped short
======================================

The first synthesis read none of the released port and clock files that the
grade's constraints source from the folder above their own: the synthesis
tool reads only from the constraint file's folder unless told more
(``SDC-002 ... no such file in the folders that may be read``). It timed only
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
