=====================================================
W10: release 2.1's whole sign-off run, SIGNOFF PASS
=====================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 THREADS=8`` from a clean
clone of commit ``87edabc`` (W09's commit with the ECO stage's test_mode tree
repair), 00:56 to 02:19 UTC, make exit 0. It built release 2.0's layout as the
frozen start, final DEF md5 ``b5a54220...`` (W06's and R04's), and release
2.1's layout, final DEF md5 ``20958062...``, then ran sign-off on release
2.1's configuration, the own checks and the power reports.

.. code-block:: text

   SIGNOFF PASS format_selector_1650_lp: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: power_mw=37.298 period_ns=0.606 setup_slack_ns=0.004014 hold_slack_ns=0.007506
   PASS  electrical   19 of 19 items passed, 439 s
   PASS  goals        9 of 9 items passed (power_mw 37.298, at most 37.45)
   N/A   record       25 figures were written to runs/signoff.csv, not compared

``lock`` is not applicable because the clone has no lock folder beside it;
``signoff lock`` in the working checkout passes. The figures it wrote to
``runs/signoff.csv`` (rows ``format_selector_1650_lp``) are committed as they
were written.

Timing, from sign-off's slack and clocks checks (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func and bist
     - +4.0 / +75.1 / +113.9
     - +7.9 / +8.3 / +7.5
   * - shift
     - +379.9 / +459.4 / +500.4
     - +7.9 / +8.3 / +7.5

The worst setup path is ``desc_ready`` to the egress head gate's enable, as
in release 2.0 (+4.7 ps there); the worst hold path is ``free_data[29]`` into
the allocator's free entry, a port register. Port registers are within 25.5 ps
of the mean clock arrival at SS (limit 30.3; 342.4 ps mean, 251.0 at TT,
198.3 at FF), 0 of 1,712 over; in shift 31.3 ps (limit 250). Clock slew at
typical 27.2 ps (limit 60). Static drop VDD 1.47% (10.3 mV), VSS 1.31%
(9.2 mV), estimates. The always-running tree has 95 buffers (28 BUFx12, 48
BUFx8, 19 BUFx4), against 128 in release 2.0.

Power reports (``build/signoff/power_ratios.txt``):

.. code-block:: text

   power_ratios: full    total   37.298 mW, internal 28.764, switching 7.140, leakage 1.394, clock 8.312, macro 17.139 (estimate), cells 20.159 mW
   power_ratios: idle    total    3.556 mW, internal 1.305, switching 0.815, leakage 1.437, clock 1.534, macro 1.300 (estimate), cells 2.256 mW
   power_ratios: quarter total   12.073 mW, internal 8.277, switching 2.397, leakage 1.399, clock 3.363, macro 5.257 (estimate), cells 6.816 mW
   power_ratios: idle    cells    2.256 mW,  11.2% of full load 20.159 mW, limit 15%: PASS
   power_ratios: quarter cells    6.816 mW,  33.8% of full load 20.159 mW, limit 40%: PASS
   power_ratios: full    cells   20.159 mW, target at most 20.30 mW: PASS
   power_ratios: quarter cells    6.816 mW, target at most 7.29 mW: PASS
   power_ratios: idle    cells    2.256 mW, target at most 2.84 mW: PASS
   power_ratios: PASS

Every macro within its full-access estimate (hash tables 1.750 mW at 99.4%
access, 1.76 mW estimate). Standard-cell power is 2.40 mW (10.7%) under
release 2.0's at full load, 1.29 mW (15.9%) at quarter load and 0.90 mW
(28.5%) at idle. The full-load figure has 0.14 mW in hand against its target
and ``power_mw`` 0.15 mW.

Own checks, in the same make: four-state reset on the RTL and the netlist (451
checks each, 0 errors); scan shift through all 16 chains (16,153 flops, 0
errors); BIST of all 26 macros on the final netlist, and a stuck bit in one
lane macro and one bitmap macro failing exactly that macro; SLVT 10.08% of
73,557 cells (limit 28%); floorplan check; equivalence of the routed netlist
and release 2.1's RTL with every x free, in two steps for the 8 clock gate
clones (both exit 0), and the clone proof's fault run exit 1, as it must.
Sign-off's equiv and rtl checks: 16,261 of 16,261 registers' next states
proved. Coverage 98.6% of lines and 98.1% of branches; mutants 90% (27 of
30) and 80% (16 of 20).

Released layouts
================

In W10's clone, after its make, ``make eco-layout THREADS=8`` rebuilt
releases 1.0 and 1.1 at ``87edabc``: final DEF md5 ``1183c42b...`` and
``3c784225...``, those that W04 recorded. With release 2.0's ``b5a54220...``
above, the three released layouts are unchanged. Their whole sign-off makes
(``make signoff-2.0``, ``signoff-1.1``, ``signoff-1.0``) were not run at this
commit.
