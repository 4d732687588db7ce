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

Excerpt of the sign-off summary and the power ratios (from the make log, verbatim but for the
lock line's path):

.. code-block:: text

   N/A   lock         [no lock folder beside the clone, so nothing was compared; the line's path is left out]
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  size         2 of 2 items passed, 98 s
           note: the design has 55770 of the 152000 cells planned
   PASS  grid         7 of 7 items passed, 104 s
   PASS  structure    7 of 7 items passed, 115 s
           note: unread inputs that are listed: 33
   PASS  design       14 of 14 items passed, 175 s
   PASS  frozen       4 of 4 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 382 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  parasitics   3 of 3 items passed, 406 s
   PASS  electrical   19 of 19 items passed, 410 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        69 of 69 items passed, 443 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 454 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 620 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    12 of 12 items passed, 647 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
   power_ratios: full    run test=workload,period_ns=0.606, window 2154.3 to 15163.3 ns (13009.0 ns)
   power_ratios: full    total   39.710 mW, internal 30.720, switching 7.595, leakage 1.395, clock 8.978, macro 17.147 (estimate), cells 22.563 mW
   power_ratios: idle    run test=idle,period_ns=0.606, window 279.1 to 9390.3 ns (9111.2 ns)
   power_ratios: idle    total    4.457 mW, internal 1.976, switching 1.040, leakage 1.441, clock 2.001, macro 1.300 (estimate), cells 3.157 mW
   power_ratios: quarter run test=quarter,period_ns=0.606, window 279.7 to 12690.5 ns (12410.8 ns)
   power_ratios: quarter total   13.359 mW, internal 9.282, switching 2.678, leakage 1.399, clock 3.877, macro 5.258 (estimate), cells 8.101 mW
   power_ratios: idle    cells    3.157 mW,  14.0% of full load 22.563 mW, limit 15%: PASS
   power_ratios: quarter cells    8.101 mW,  35.9% of full load 22.563 mW, limit 40%: PASS
   power_ratios: PASS
