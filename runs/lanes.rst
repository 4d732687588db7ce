=====================
S01: the lane setting
=====================

The plan sets ``LANES`` to 4 or 8, whichever comes nearer 76,000 placed cells.
We synthesized the whole block at both settings from commit 89c1129 at SS with
the same script (``make synth`` and ``make synth LANES=4``).

.. list-table::
   :header-rows: 1

   * - Setting
     - Synthesized cells
     - Per lane
     - Placed cells (run P02)
   * - 8 lanes
     - 54,988
     - about 5,300
     - 59,264
   * - 4 lanes
     - 34,033
     - about 5,350
     - not placed

Placement adds taps, end caps and buffers, and the clock tree, hold repair and
the final repair still come on top. At 8 lanes the placed count is 59,264
before the tree, and at 4 lanes it would be about 37,000. 76,000 lies 16,700
above the first and 39,000 above the second, so ``LANES`` stays 8. The 4-lane
setting is still elaborated and simulated by the unit benches of the lane,
ingress, selector, TAP and BIST control.
