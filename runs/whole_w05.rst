=====================================================================
W05 and R03: whole sign-off run and release run of the 1650 MHz grade
=====================================================================

W05 cloned commit 7746ae8 into a new folder, linked its ``build/`` to an
empty folder under ``/var/cache`` and ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10 THREADS=8``. That make builds release 1.0's layout and release
1.1's ECO (the grade's frozen check starts from 1.1's final DEF), the grade
from synthesis to its hand-off views, then the whole sign-off run on the
grade's configuration, the own checks and the power reports.

A first W05, started at 8db03e4, was stopped once trial T03 showed that the
power check matched no bench run; its sign-off workers went on writing for a
few minutes into the folder of the next clone, made at 7746ae8, and that
clone's sign-off step was refused (``holds files that signoff did not write;
give another --out``). That folder was emptied and ``make signoff`` was run
again in the same clone: every stage was found up to date by content, so the
sign-off run, the own checks and the power reports are those of the clean
checkout's build.

Releases 1.0 and 1.1 rebuilt
============================

.. code-block:: text

   1183c42bba620de041bc0b6d0ed4ffe7  build/flow/final/format_selector.def        (W04: the same)
   3c7842255514811480c4796895922b5d  build/eco/flow/final/format_selector.def    (W04: the same)
   b4a2547b9f5d7f3233d5810fb3908ced  build/grade/flow/final/format_selector.def  (trial G04: the same)

Sign-off
========

The run took 42 minutes with ``-j 10``.

.. code-block:: text

   PASS  slack       69 of 69     PASS  electrical  19 of 19
   PASS  clocks      24 of 24     PASS  crossings   12 of 12
   PASS  power        4 of 4      PASS  ir           2 of 2
   PASS  drc          3 of 3      PASS  lvs          7 of 7
   PASS  frozen       4 of 4      PASS  goals        8 of 8
   PASS  equiv        6 of 6      PASS  rtl          6 of 6
   PASS  gatesim     24 of 24     PASS  bench       16 of 16
   PASS  mutants      2 of 2      PASS  coverage     3 of 3
   PASS  sdc         33 of 33     PASS  constrained 26 of 26
   SIGNOFF PASS format_selector_1650: 28 passed; not applicable: lock, antenna, rebuilt, levels,
         faults, record

   port_skew/func/SS/clk: 0.016957 ns (at most 0.0303), u_allocator.gen_free_entry[0].fields[23]$_DFF_P_/CLK
         at 0.3579, mean 0.341; 0 of 1712 port registers over
   drop/VDD: 1.6424 % (at most 2.4), 11.5 mV at clkbuf_0_gen_lane_0__u_lane_u_hash_table__014_ (17.712, 112.59)
   drop/VSS: 1.2339 % (at most 2.4), 8.64 mV at clkbuf_0_gen_lane_7__u_lane_u_hash_table__015_ (226.53, 112.32)
   total: 40.27 mW on the run test=workload,period_ns=0.606, mode func, corner TT
   frozen: ports, pins, pin_order, outline: 0 changes

Worst slack by mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, bist
     - +10.3
     - +80.8
     - +119.1
     - +24.1
     - +15.5
     - +8.2
   * - shift
     - +382.3
     - +460.7
     - +501.6
     - +24.1
     - +15.5
     - +8.2

Own checks and power reports
============================

Reset (451 checks on RTL and netlist, 0 errors), scan shift (16 chains,
16,153 flops), BIST (26 of 26, each stuck-bit run fails exactly its macro),
SLVT share (9.97% of 74,943 cells), floorplan check, equivalence (both proofs
exit 0, record E20) and the clone proof's fault run (exit 1, as required)
passed. The macro power check passed at the grade's estimates. The power
ratios failed:

.. code-block:: text

   power_ratios: full    total   40.268 mW, internal 31.255, switching 7.622, leakage 1.391, clock 9.547,
                         macro 17.146 (estimate), cells 23.122 mW
   power_ratios: idle    total    4.957 mW, internal 2.451, switching 1.070, leakage 1.436, clock 2.507,
                         macro 1.300 (estimate), cells 3.657 mW
   power_ratios: quarter total   13.875 mW, internal 9.773, switching 2.707, leakage 1.396, clock 4.398,
                         macro 5.258 (estimate), cells 8.617 mW
   power_ratios: idle    cells    3.657 mW,  15.8% of full load 23.122 mW, limit 15%: FAIL
   power_ratios: quarter cells    8.617 mW,  37.3% of full load 23.122 mW, limit 40%: PASS

so ``make signoff`` ended with exit 2.

Why idle power rose
===================

Against release 1.1 (W04: idle 2.761 of 20.554 mW, 13.4%), the grade's idle
power rose by 0.90 mW where the clock alone would explain about 0.3 mW. By
instance, from the idle runs' power reports:

.. list-table::
   :header-rows: 1

   * - Group, idle
     - W04 (1.1)
     - W05 (2.0)
   * - buffers of the always-running tree
     - 119, 1.682 mW
     - 259, 2.414 mW
   * - flip-flops
     - 0.935 mW
     - 1.031 mW
   * - clock gates
     - 0.059 mW
     - 0.086 mW
   * - other logic and hold buffers
     - 0.078 mW
     - 0.118 mW

The always-running tree has 140 more buffers, 99 of them BUFx4 that each
drive one other buffer: chains that delay a branch. All of them were placed
by the tree builder. The same tree stage run alone on W05's placement
(``clock_tree_synthesis`` and no repair) gave:

.. code-block:: text

   no split gates, ICGx1 regular threshold           120 buffers (30 BUFx12, 57 BUFx8, 33 BUFx4)
   no split gates, the eight gates in ICGx4 SLVT     129
   gates of up to 64 registers (8 clones), SLVT      128
   egress gates only, up to 32 registers, SLVT       167
   gates of up to 32 registers (20 clones), ICGx1    180
   gates of up to 32 registers (20 clones), SLVT     259   (as laid out in G04 and W05)

Of the 99 chains, 90 end at ungated registers alone. With the gates split
into many shallow, fast branches, the tree builder balances the rest against
them with buffers that run in every cycle. Why the balance costs this much is
not yet understood: the split gates' later clock pins are what closed the
enable paths, and a split that keeps the tree small has to keep that. A trial with gates of up to 64
registers (trial G05) measures whether a shallower split closes both.

R03: the release run
====================

After W05's sign-off run, its recorded figures were committed alone
(399e4ff) and pulled into W05's checkout, and the release run was made there
on the same build while W05's own checks and power reports went on:

.. code-block:: text

   signoff run signoff/format_selector_1650.toml --release -j 6 --out build/signoff-release
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS format_selector_1650: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

It took 72 minutes with ``-j 6`` beside the other runs, and its report has
``release: true``. Release 2.0 is still not released, because the idle power
ratio, a check of the project's own, failed in W05.
