==========================================
W06: make signoff on the G05 layout
==========================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 THREADS=8`` from a clean
clone of commit ``9384d34`` (the grade's gates split to 64 registers, layout
G05). The clone's final DEF of the grade has md5 ``b5a54220...``, G05's and CI
run C05's; the frozen start rebuilt release 1.0's and 1.1's final DEFs to
``1183c42b...`` and ``3c784225...``. The make ended with exit 0.

Sign-off: SIGNOFF PASS format_selector_1650, 28 passed; not applicable: lock
(no lock folder beside the clone), antenna (the kit has no rules), rebuilt,
levels, faults, record (figures written to runs/signoff.csv, committed from
this run). The sign-off step took 43 minutes at ``-j 10``.

Worst slack at 606 ps, ps (func and bist alike):

- setup: SS +4.7 (desc_ready to an egress entry gate clone's enable), TT +73.8,
  FF +114.8; shift SS +385.4, TT +462.9, FF +503.3
- hold, every mode: SS +19.1, TT +13.9, FF +7.5 (egress entry data to a
  head_data scan input)

Other figures: clock slew 28.4 ps, port_skew_ns 39.1 ps, IR drop 1.59%
(11.1 mV, estimate), coverage 98.6% lines and 98.7% branches, mutants 90% and
85%.

Own checks in the same make: reset, scan shift, memory BIST on the netlist and
the stuck-bit runs, SLVT 10.17% of 75,322 cells (limit 28%), floorplan and
final checks, equivalence (clones merged against the RTL with every x free,
exit 0; laid-out against merged, exit 0), the clone proof's fault run (exit 1,
as it must). Power at TT from the grade's bench runs at 606 ps: full load
39.71 mW (cells 22.56, macros 17.15, estimate), idle 3.16 mW cells = 14.0%
(limit 15%), quarter 8.10 mW = 35.9% (limit 40%). The idle miss of W05
(15.8%) is closed on this layout.

Two extra power runs of idle and quarter load, each with its own output
folder, ran beside the sign-off step in the same clone and gave the same
figures (4.457 and 13.359 mW in all).

Not done after W06: the release run on the commit that holds its record,
further DRC seeds on its GDS, the LEF pin comparison on its abstract.
