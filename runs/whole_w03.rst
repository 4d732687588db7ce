==========================================================
W02 and W03: whole sign-off runs from a clean checkout
==========================================================

Each run cloned the project into a new folder, linked its ``build/`` to an
empty folder under ``/var/cache`` and ran ``make signoff
SIGNOFF_FLAGS=--record``, which rebuilds every stage from synthesis, runs the
whole ``signoff run`` and then the project's own checks and the power
reports. The clone has no lock folder beside it, so ``lock`` is not
applicable there; CI compares the lock on every landing.

W02, commit c189f37, layout H03
===============================

The sign-off run took 84 minutes with ``-j 6``, most of it in the clocks
check's audit of the exceptions (about 35 minutes) and in DRC.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 18 pins over; worst u_allocator.gen_bitmap[1].gen_macro_1.u_bitmap_1._457_/B1
              0.3272 ns (at most 0.32)
   SIGNOFF FAIL format_selector (not signed off): 26 passed; failed: electrical;
         not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its cause and fix are in the slew record. The power and IR figures of W02
rest on the macro power views before their fix (power record PW02), so they
are not used. Its own checks were stopped once the next layout was ready.

W03, commit 3506318, layout H05
===============================

A first start with ``SIGNOFF_FLAGS="--release --record"`` ended at once in
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``, so the record was written by W03 and the release run made
after it (R01). Its own checks had run on the built layout and were stopped.

The sign-off run took 48 minutes with ``-j 10``; the own checks and the two
light-load power runs followed.

.. code-block:: text

   PASS  lvs          7 of 7      PASS  drc          3 of 3
   PASS  slack       69 of 69     PASS  electrical  19 of 19
   PASS  ir           2 of 2      PASS  power        4 of 4
   PASS  clocks      24 of 24     PASS  crossings   12 of 12
   PASS  gatesim     22 of 22     PASS  mutants      2 of 2
   PASS  coverage     3 of 3      PASS  bench       15 of 15
   PASS  equiv        6 of 6      PASS  rtl          6 of 6
   PASS  routing      6 of 6      PASS  goals        4 of 4
   SIGNOFF PASS format_selector: 27 passed; not applicable: lock, frozen, antenna,
         rebuilt, levels, faults, record

   drop/VDD: 1.3939 % (at most 2.4), 9.76 mV at clkbuf_leaf_11_gen_lane_4__u_lane__0787_ (157.437, 112.59)
   drop/VSS: 1.1123 % (at most 2.4), 7.79 mV at clkbuf_0_gen_lane_5__u_lane_u_hash_table__015_ (180.306, 112.86)
   total: 36.21 mW on the run test=workload, mode func, corner TT
   slew/func/SS: 0 pins over; worst u_allocator.gen_bitmap[1].gen_macro_1.u_bitmap_1._475_/A1 0.2601 ns
   port_skew/func/SS/clk: 0.01281 ns (at most 0.0333); 0 of 1712 port registers over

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
     - +19.3
     - +110.2
     - +160.0
     - +21.4
     - +13.5
     - +6.4
   * - shift
     - +449.9
     - +525.6
     - +565.0
     - +21.4
     - +13.5
     - +6.4

The own checks all passed on the same build: the reset check on the RTL and
the netlist (451 checks each, no unknown output), the scan shift through all
16 chains (16,153 flops), the memory BIST on the netlist (26 of 26 pass, and
each stuck-bit run fails exactly its macro), the SLVT share (6.64% of 74,918
cells), the floorplan check of the final DEF and the equivalence proof of the
routed netlist (the equivalence tool exited 0). The power reports are in record PW02. The
run's figures were written to ``runs/signoff.csv``.

DRC ran the deck on 63 of the die's 312 windows, which it samples; the other
249 windows were not checked by the deck. Its 64,652 markers lie in 14 rules
that stock blocks break too, and are not judged. The drop and power figures are estimates, because the
macros' power is the specified per-access figure.

R01: the release run, commit 3120db7
====================================

Commit 3120db7 adds to 3506318 the recorded figures, the run records and the
bench's BIST phase in test mode (record M01); the layout's inputs are the
same. A clone of 3120db7 was given a copy of W03's build, ``make views gds
macro-libs`` found every stage up to date by content, and the final DEF
equalled W03's byte for byte. ``signoff run --release -j 10`` then took 43
minutes:

.. code-block:: text

   PASS  record       27 of 27 items passed
   SIGNOFF PASS format_selector: 28 passed; not applicable: lock, frozen, antenna,
         rebuilt, levels, faults

Every figure matched W03's within the record's bounds. The bench change
raised the control mutants to 17 of 20 (85%) and the branch coverage to
98.9%. The own checks were not run again on this commit: their inputs (the
final netlist and DEF, the RTL and the project's own benches) are those of
W03.
