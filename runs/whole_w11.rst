=====================================================================
W11: release 2.1's whole sign-off run at the hand-off, SIGNOFF PASS
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` (``SIGNOFF_JOBS`` 6 and ``THREADS`` 8,
the defaults) from a clean clone of ``319ed05``, alone on the machine, 14:39
to 15:27 UTC, make exit 0. Before it, in the same clone and beside other
runs, ``make lp-views grade-layout lp-macro-libs THREADS=4`` and
``make eco-views gds macro-libs RELEASE=1.1 THREADS=4`` built the layouts
from synthesis; their final DEFs have the recorded md5 (2.1 ``20958062...``,
2.0 ``b5a54220...``, 1.1 ``3c784225...``, 1.0 ``1183c42b...``). The commits
after ``319ed05`` change records, the README and the design review only.

.. code-block:: text

   SIGNOFF PASS format_selector_1650_lp: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: power_mw=37.298 period_ns=0.606 setup_slack_ns=0.004014 hold_slack_ns=0.007506
   PASS  drc          3 of 3 items passed, 1257 s
   PASS  sdc          33 of 33 items passed, 2120 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared

``lock`` is not applicable because the clone has no lock folder beside it.
The 25 figures that the run wrote to ``runs/signoff.csv`` are W10's: the
clone's file did not change (``git status`` clean after the make).

The figures read here equal W10's too: setup at SS +4.0 ps, hold +7.5 ps (FF) and +7.9
ps (SS), static drop 1.47% (10.3 mV, estimate), coverage 98.6% of lines and
98.1% of branches, mutants 90% and 80%, and the default DRC draw 0 judged
markers (61,599 stock).

Power reports:

.. code-block:: text

   power_ratios: full    cells   20.159 mW, target at most 20.30 mW: PASS
   power_ratios: quarter cells    6.816 mW, target at most 7.29 mW: PASS
   power_ratios: idle    cells    2.256 mW, target at most 2.84 mW: PASS
   power_ratios: idle    cells    2.256 mW,  11.2% of full load 20.159 mW, limit 15%: PASS
   power_ratios: quarter cells    6.816 mW,  33.8% of full load 20.159 mW, limit 40%: PASS
   power_ratios: PASS

Own checks, in the same make: four-state reset on the RTL and the netlist
(451 checks each, 0 errors); scan shift through all 16 chains (16,153
flops, 0 errors); BIST of all 26 macros on the final netlist pass, and a
stuck bit in ``gen_lane[6]``'s buffer 1 and in bitmap 1 fails exactly that
macro; SLVT 10.08% of 73,557 cells (limit 28%); floorplan check; equivalence
of the routed netlist and release 2.1's RTL with every x free, in two steps
for the 8 clock gate clones (eqcheck exit 0 and 0), and the clone proof's
fault run exit 1, as it must; each macro's power within its full-access
estimate.
