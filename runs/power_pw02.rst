=====================================================
PW02: page-buffer power and the three power reports
=====================================================

Three sign-off power runs at TT, 0.70 V, 25 C, with extracted parasitics, on
the final layout built at commit fe21312 (DEF sha256 7f4f486f1790, with the
hold repair on the routed wires). Each run takes the activity of one bench run
on the final netlist over the window that the bench prints. The macro power
views are those of ``scripts/macro_power_lib.py`` at the commit of this record.

Page buffers
============

In PW01 the 16 page buffers drew 2.9% of their full-access estimate, where
their access rate gives about 8.6%. Each buffer is written for 64 cycles and
read 64 times in every two page periods (1,024 cycles), so each port is
enabled in 6.25% of the cycles, and 0.05 mW + 1.95 mW x 6.25% = 0.172 mW.

The activity was right. In the full-load run the buffers' gated clock pins
toggle in 6.26% of the cycles and their enables are high for 6.26% of the
time, and the hash tables' pins read 99.4% for both. The power views were
wrong. They charged the access energy on the rising edge of each macro clock
pin with a ``when`` on the port's enable. The power analysis takes the clock
pin's toggle rate and the enable's duty as independent and multiplies them,
but every macro clock pin is driven by a clock gate on that same enable, so
the rate was counted twice and macro power followed the square of the access
rate: 0.05 mW + 1.95 mW x 0.0626 x 0.0626 = 0.058 mW, the PW01 figure. The
hash tables, at 99.4%, hid the error.

We removed the ``when``, so each rising edge of a macro clock pin is charged
as one access. The generator now also takes the energy at the signed-off
period of 0.666 ns rather than at 1.5 GHz, so a macro accessed in every cycle
draws its estimate and no more.

With the ``when`` removed and the energy still taken at 1.5 GHz, the macro
check read 1.605 mW on one hash table, 0.3% over its 1.6 mW estimate: 0.1% came
from the period and the rest was switching power on the read-data nets, which
the power analysis books to the driving macro. The check now judges each
macro's own power (internal and leakage) against its estimate, and lists the
switching power of the nets that the macro drives apart, because that is load
and wire power outside the macro. With the
run's activity it also requires each macro's internal power to be within 2% of
its enables' mean duty times its dynamic estimate (or within 1 uW). On the old
views it fails every buffer and both bitmaps:

.. code-block:: text

   macro_power: fakeregfile_128x64   access rate mean  6.25%, 16 of 16 off it; worst gen_lane[1].u_lane.u_buffer_0.u_macro internal 0.0077 mW against 0.1221 mW: FAIL
   macro_power: fakeram_256x64       access rate mean  0.28%, 2 of 2 off it; worst u_allocator.gen_bitmap[1].gen_macro_1.u_bitmap_1.u_macro internal 0.0000 mW against 0.0096 mW: FAIL

Full-load macro power, own power of each macro, before and after the fix.
The run with the old views was on an earlier layout of the same netlist,
before the last hold repair. The macro pins' activity was identical in both runs.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Access rate
     - Old views
     - New views
   * - ``fakeregfile_128x64`` (page buffer)
     - 16
     - 6.25%
     - 0.058 mW (2.9%)
     - 0.172 mW (8.6%)
   * - ``fakeregfile_64x64`` (hash table)
     - 8
     - 99.41%
     - 1.584 mW (99.0%)
     - 1.591 mW (99.4%)
   * - ``fakeram_256x64`` (bitmap)
     - 2
     - 0.28%
     - 0.050 mW (2.1%)
     - 0.057 mW (2.4%)
   * - All macros, with their output nets
     - 26
     - \-
     - 13.76 mW
     - 15.67 mW
   * - Block total
     - \-
     - \-
     - 34.32 mW
     - 36.21 mW

.. code-block:: text

   macro_power: fakeregfile_128x64   16 x mean  0.172 mW, highest  0.172 mW,   8.6% of the 2.0 mW full-access estimate: PASS
   macro_power: fakeregfile_128x64   access rate mean  6.25%, 0 of 16 off it; worst gen_lane[0].u_lane.u_buffer_0.u_macro internal 0.1213 mW against 0.1213 mW: PASS
   macro_power: fakeregfile_64x64     8 x mean  1.591 mW, highest  1.591 mW,  99.4% of the 1.6 mW full-access estimate: PASS
   macro_power: fakeregfile_64x64    access rate mean 99.41%, 0 of 8 off it; worst gen_lane[7].u_lane.u_hash_table.u_macro internal 1.5413 mW against 1.5411 mW: PASS
   macro_power: fakeram_256x64        2 x mean  0.057 mW, highest  0.060 mW,   2.4% of the 2.4 mW full-access estimate: PASS

As a cross-check with every buffer at its full 2.0 mW, full-load power would be
36.21 - 2.76 + 32.00 = 65.45 mW, of which 44.91 mW is macro power. With all 16
buffers at 2.0 mW the grid of run L02 read 1.89% static drop on VDD (PW01),
within the 2.4% limit.

Power reports
=============

``make power-reports`` leaves the three runs in ``build/signoff/power_full``,
``power_idle`` and ``power_quarter`` and the lines below in
``build/signoff/power_ratios.txt``. Internal and leakage power include the
macros' figures, and every macro figure is an estimate.

.. code-block:: text

   power_ratios: full    run test=workload, window 2357.0 to 16654.0 ns (14297.0 ns)
   power_ratios: full    total   36.213 mW, internal 27.967, switching 6.881, leakage 1.364, clock 8.200, macro 15.665 (estimate), cells 20.548 mW
   power_ratios: idle    run test=idle, window 296.0 to 10309.3 ns (10013.3 ns)
   power_ratios: idle    total    4.057 mW, internal 1.785, switching 0.878, leakage 1.394, clock 1.744, macro 1.300 (estimate), cells 2.757 mW
   power_ratios: quarter run test=quarter, window 296.7 to 13936.4 ns (13639.7 ns)
   power_ratios: quarter total   12.185 mW, internal 8.438, switching 2.379, leakage 1.368, clock 3.476, macro 4.888 (estimate), cells 7.296 mW
   power_ratios: idle    cells    2.757 mW,  13.4% of full load 20.548 mW, limit 15%: PASS
   power_ratios: quarter cells    7.296 mW,  35.5% of full load 20.548 mW, limit 40%: PASS
   power_ratios: PASS

.. list-table::
   :header-rows: 1

   * - Load
     - Bench run
     - Window (ns)
     - Total (mW)
     - Macros (mW)
     - Standard cells (mW)
     - Against full load
     - Limit
   * - Full
     - ``test=workload``
     - 2,357.0 to 16,654.0
     - 36.21
     - 15.67
     - 20.55
     - \-
     - \-
   * - Idle
     - ``test=idle``
     - 296.0 to 10,309.3
     - 4.06
     - 1.30
     - 2.76
     - 13.4%
     - 15%
   * - Quarter
     - ``test=quarter``
     - 296.7 to 13,936.4
     - 12.19
     - 4.89
     - 7.30
     - 35.5%
     - 40%

Full load is the workload run from its fifth descriptor, when every lane is
busy, to the last page's last beat, while pages still stream in. Idle is 10 us
after the bitmap fill with five register reads and no page in flight. Quarter
load is ten pages, one every four page periods.

The ratios use standard-cell power, the run's power less its macro power (no
pads here), because the specification sets the idle and quarter-load targets
on standard-cell power and the macro figures rest on estimated views of
abstract models. Macro power also does not scale with load in the same way:
the hash tables run at 99.4% at full load, so a ratio of totals would mostly
measure their estimate.

Not checked
===========

- Static drop at the new full-load power was not run here. The whole sign-off
  run measures it with the new views.
- ``make power-reports`` was checked with ``make -n`` only, and the three runs
  were made by its commands from a copy of the project that reads this layout
  and the new views. With ``FULL_POWER_DIR`` set to the whole run's folder the
  macro check reads that run's ``activity/activity.tcl``, which was not seen in
  a whole run.

On the final layout
===================

``make signoff`` in run W03 (commit 3506318, layout H05) made the three
reports again with ``make power-reports``, full load from the whole run:

.. code-block:: text

   power_ratios: full    total   36.213 mW, internal 27.967, switching 6.881, leakage 1.364, clock 8.200, macro 15.665 (estimate), cells 20.548 mW
   power_ratios: idle    total    4.057 mW, internal 1.785, switching 0.878, leakage 1.394, clock 1.744, macro 1.300 (estimate), cells 2.757 mW
   power_ratios: quarter total   12.185 mW, internal 8.438, switching 2.379, leakage 1.368, clock 3.476, macro 4.888 (estimate), cells 7.296 mW
   power_ratios: idle    cells    2.757 mW,  13.4% of full load 20.548 mW, limit 15%: PASS
   power_ratios: quarter cells    7.296 mW,  35.5% of full load 20.548 mW, limit 40%: PASS
   macro_power: fakeregfile_128x64   16 x mean  0.172 mW,   8.6% of the 2.0 mW full-access estimate: PASS
   macro_power: fakeregfile_64x64     8 x mean  1.591 mW,  99.4% of the 1.6 mW full-access estimate: PASS
   macro_power: fakeram_256x64        2 x mean  0.057 mW,   2.4% of the 2.4 mW full-access estimate: PASS

The windows are those above (full 2,357 to 16,654 ns, idle 296 to 10,309 ns,
quarter 297 to 13,936 ns). The drop at this full-load power was measured by
the same run: VDD 1.39%, VSS 1.11% (whole-run record W03).
