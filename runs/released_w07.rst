=====================================================================
W07 and W08: releases 1.1 and 1.0 signed off again at release 2.0
=====================================================================

Release 2.0 keeps releases 1.1 and 1.0 as they were, and ``make signoff-1.1``
and ``make signoff-1.0`` must keep working. Both ran whole at the release
commit ``158afa7``, one after the other, in the clean clone of run R04 after
R04's make had ended, with ``SIGNOFF_JOBS=10 THREADS=8``. The clone's 1.0
final DEF and 1.1 ECO final DEF, built by R04's frozen start, have the md5
that W04 recorded (``1183c42bba620de041bc0b6d0ed4ffe7`` and
``3c7842255514811480c4796895922b5d``), so the two runs judge the released
layouts themselves.

W07: ``make signoff-1.1``
=========================

The make built release 1.1's hand-off views, a GDS of release 1.0's routed
layout (the ``gds`` target that the sign-off rule names for every release but
the grade) and the macro power views; the rest was up to date by content.
It ran the sign-off command on release 1.1's configuration, the own checks
and the power reports. It ended with exit 0
after 58 minutes (19:24 to 20:22); the sign-off step took 37 minutes.

Verdict: SIGNOFF PASS format_selector-eco, 30 passed; not applicable: lock
(no lock folder beside the clone), antenna, levels, faults. Rebuilt 1 of 1,
frozen 7 of 7 (411 placement changes allowed, the removed cells), record 27
of 27: the figures equal those that W04 committed.

- setup func/bist SS +21.0, TT +108.8, FF +160.3 ps; shift SS +449.8,
  TT +525.5, FF +565.0 ps; hold every mode SS +20.3, TT +12.9, FF +6.9 ps
- worst port register off the mean in func and bist 13.9 ps at SS (limit
  33.3 ps), port_skew_ns in shift 30.0 ps, clock skew 45.7 ps
- drop VDD 1.39% (9.76 mV), VSS 1.11% (7.79 mV), estimates; DRC 0 judged
  markers on its 65 windows (63,842 in the stock rules)
- coverage 98.6% lines, 98.7% branches; mutants 90% and 85%

Own checks, all passing: reset 451 checks and 0 errors on the patched RTL and
on the netlist; scan shift through 16 chains, 16,153 flops; memory BIST 26 of
26, and the two stuck-bit runs fail exactly their macro; SLVT 6.63% of
75,112 cells; floorplan check; equivalence of the ECO netlist to the patched
RTL with every x free, exit 0. Power at TT: full load 36.22 mW (cells 20.55,
macros 15.67, estimate), idle cells 2.761 mW = 13.4%, quarter load cells
7.301 mW = 35.5%; every macro within its 1.5 GHz full-access estimate.

W08: ``make signoff-1.0``
=========================

The make built release 1.0's hand-off views and the macro power views (the
rest was up to date by content), ran the sign-off command on release 1.0's
configuration, the own checks and the power reports. It ended with exit 0
after 60 minutes (20:35 to 21:35); the sign-off step took 41 minutes.

Verdict: SIGNOFF PASS format_selector, 28 passed; not applicable: lock (no
lock folder beside the clone), frozen (the configuration freezes nothing),
antenna, rebuilt, levels, faults. Record 27 of 27: the figures equal those
committed for release 1.0.

- setup func/bist SS +19.3, TT +110.2, FF +160.0 ps; shift SS +449.9,
  TT +525.6, FF +565.0 ps; hold every mode SS +21.4, TT +13.5, FF +6.4 ps
- worst port register off the mean in func and bist 12.8 ps at SS (limit
  33.3 ps), port_skew_ns in shift 28.8 ps, clock skew 44.3 ps
- drop VDD 1.39% (9.76 mV), VSS 1.11% (7.79 mV), estimates; DRC 0 judged
  markers on its 65 windows (62,875 in the stock rules)
- coverage 98.7% lines, 98.9% branches; mutants 90% and 85%

Own checks, all passing: reset 451 checks and 0 errors on the RTL and on the
netlist; scan shift through 16 chains; memory BIST 26 of 26, and the two
stuck-bit runs fail exactly their macro; SLVT 6.64% of 74,918 cells;
floorplan check; equivalence of the routed netlist to the RTL, exit 0, with
the RTL's x taken as don't care, as release 1.0 was signed off (its egress
read past the end; with every x free the proof stays undecided, which release
1.1's patch mends). Power at TT: full load 36.21 mW (cells 20.55, macros
15.67, estimate), idle cells 2.757 mW = 13.4%, quarter load cells 7.296 mW =
35.5%; every macro within its 1.5 GHz full-access estimate.

Both releases therefore still build and sign off at the release commit of
2.0, with their committed figures.
