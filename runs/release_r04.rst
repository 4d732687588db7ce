==================================================
R04: the release run of release 2.0
==================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 THREADS=8`` from a
clean clone of commit ``158afa7``, whose ``runs/signoff.csv`` holds the
figures that W06 recorded (committed in ``55bd82c``). The make built every
level from the committed files, ran the sign-off command on the grade's
configuration with the release bars, then the project's own checks and the
three power reports. It ended with exit 0 after 91 minutes (17:41 to 19:13);
the sign-off step took 43 minutes at ``-j 10``.

The clone's final DEF of the grade has md5 ``b5a54220...``, W06's and G05's,
and the frozen start rebuilt release 1.0's final DEF and release 1.1's ECO
final DEF to ``1183c42bba620de041bc0b6d0ed4ffe7`` and
``3c7842255514811480c4796895922b5d``, the md5 that W04 recorded.

Verdict: SIGNOFF PASS format_selector_1650, 29 passed, report
``release: true``; the record check compared the run's figures with the
committed ones, 27 of 27 items passed. Not applicable: lock (no lock folder
beside the clone; the lock comparison in the working checkout at the same
commit gave LOCK PASS, 0 of 13 locked files missing or changed), antenna
(the kit has no rules), rebuilt, levels, faults.

Worst slack at 606 ps, ps (func and bist alike), the same as W06:

- setup: SS +4.7 (``desc_ready`` to the enable of an egress entry gate
  clone), TT +73.8, FF +114.8; shift SS +385.4, TT +462.9, FF +503.3
- hold, every mode: SS +19.1, TT +13.9, FF +7.5

Clocks: mean arrival at the registers SS 378.5, TT 278.2, FF 220.5 ps; worst
port register off the mean in func and bist 15.6 ps at SS (limit 30.3 ps),
0 of 1,712 over; port_skew_ns in shift 39.1 ps (limit 250 ps); clock skew
52.7 ps; clock slew 28.4 ps at TT. Static drop at full load: VDD 1.59%
(11.1 mV), VSS 1.22% (8.55 mV), estimates. DRC: 0 judged markers on the 65
windows of the default draw (61,161 markers in the rules that stock blocks
break too).

Own checks in the same make, all passing: reset, four-state, 451 checks and 0
errors on the grade's RTL and on its final netlist; scan shift through 16
chains, 16,153 flops, 0 errors; memory BIST through the TAP on the final
netlist, 26 of 26 macros pass, and with a stuck bit in
``gen_lane[6].u_lane.u_buffer_1`` and in ``gen_bitmap[1]`` exactly that macro
fails (25 pass, 1 fail, 0 not as expected, each); SLVT 10.17% of 75,322
cells (limit 28%); floorplan check of the final DEF; equivalence with every
x of the RTL free, the clones merged against the RTL exit 0 and the laid-out
netlist against the merged one exit 0; the clone proof's fault run (a clone's
enable tied to its scan enable) exit 1, as it must.

Power at TT from the grade's bench runs at 606 ps (``power_ratios.txt``):
full load 39.71 mW (cells 22.56, macros 17.15, estimate), idle 4.457 mW of
which cells 3.157 mW = 14.0% (limit 15%), quarter load 13.359 mW of which
cells 8.101 mW = 35.9% (limit 40%). Macro power check: every macro within
its full-access estimate at 1.65 GHz (hash tables 1.750 mW, 99.4% of
1.76 mW).

Four further DRC draws (seeds 1 to 4) ran beside this make in the same clone, each with its
own output folder (record D03).

Excerpt of the sign-off summary, from the make log (verbatim but for the
sixteen scan-input notes and the lock line's path):

.. code-block:: text

   signoff 1.6d: format_selector_1650 (block, asap7); logs in build/signoff/format_selector
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         [no lock folder beside the clone, so nothing was compared; the line's path is left out]
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 86 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  size         2 of 2 items passed, 110 s
           note: the design has 55770 of the 152000 cells planned
   PASS  structure    7 of 7 items passed, 126 s
           note: unread inputs that are listed: 33
   PASS  design       14 of 14 items passed, 148 s
   PASS  frozen       4 of 4 items passed, 329 s
   PASS  equiv        6 of 6 items passed, 359 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  parasitics   3 of 3 items passed, 448 s
   PASS  electrical   19 of 19 items passed, 458 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        69 of 69 items passed, 487 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 499 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  crossings    12 of 12 items passed, 548 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           [16 notes of the same form, one for each of scan_in[0] to scan_in[15], left out here]
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 549 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  lvs          7 of 7 items passed, 643 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          6 of 6 items passed, 759 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        16 of 16 items passed, 844 s
   PASS  power        4 of 4 items passed, 969 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 2154.3 to 15163.3 ns of the run's 15496.9
           note: the power of fakeregfile_128x64, fakeregfile_64x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR dro
   PASS  macros       15 of 15 items passed, 1358 s
   PASS  routing      6 of 6 items passed, 1495 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 1499 s
   PASS  drc          3 of 3 items passed, 1620 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 65 of the die's 325 windows; --seed draws others
           note: 61161 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1623 s
           note: static, with ideal supplies: VDD at the 45 points of power.sources; VSS at the 45 points of power.sources
   PASS  mutants      2 of 2 items passed, 1882 s
   PASS  exceptions   3 of 3 items passed, 2560 s
   PASS  clocks       24 of 24 items passed, 2562 s
   PASS  constrained  26 of 26 items passed, 2562 s
           note: timed by set_max_delay alone, with no port budget: rst_n, trst_n
   PASS  sdc          33 of 33 items passed, 2563 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   figures: bench_lanes=8 bench_page_interval_cycles=512 bench_descriptor_latency_cycles=549 bench_workload_start_ns=2154.3 bench_workload_end_ns=15163 bench_cycle
   SIGNOFF PASS format_selector_1650: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  sdc          33 of 33 items passed, 2563 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS format_selector_1650: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
