==================================================
PW01: idle and quarter-load power against full load
==================================================

Three sign-off power runs on the W01 layout with the bench of commit 7ecb55a,
each over the window that its bench run prints (``make power-runs``), at TT,
0.70 V, 25 C, with extracted parasitics. Macro power rests on the estimated
views and is left out of the ratios.

.. code-block:: text

   power_ratios: full    cells   20.102 mW (all 33.865, macros 13.763)
   power_ratios: idle    cells    2.670 mW (all 3.970, macros 1.300),  13.3% of full load, limit 15%: PASS
   power_ratios: quarter cells    7.120 mW (all 9.210, macros 2.090),  35.4% of full load, limit 40%: PASS

Full load is the workload run from its fifth descriptor to the last page's
last beat (2,357 to 16,654 ns), idle is 10 us after the bitmap fill with five
register reads, and quarter load is ten pages, one every four page periods.

The macro check of the full-load run:

.. code-block:: text

   macro_power: fakeregfile_128x64   16 x mean  0.058 mW,   2.9% of the 2.0 mW full-access estimate
   macro_power: fakeregfile_64x64     8 x mean  1.591 mW,  99.5% of the 1.6 mW full-access estimate
   macro_power: fakeram_256x64        2 x mean  0.050 mW,   2.1% of the 2.4 mW full-access estimate

The hash tables are read and written every cycle, as expected. The page
buffers are the open question: each is written for 64 cycles and read 64
times in every two page periods, which should give about 8% of full access,
not 2.9%. The power views or the activity on the buffers' gated macro clocks
have not been checked yet, so the buffers' figure is not relied on. With all
16 buffers at their full 2.0 mW the new grid of run L02 still read 1.89% drop
on VDD.
