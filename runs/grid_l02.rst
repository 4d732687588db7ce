=====================================
L02: power grid against the bump rows
=====================================

Run W01 read 3.39% static drop on VDD and 3.10% on VSS against 2.4%. The die
is 123.1 um tall, so only the bump rows at 25 and 75 um lie on it and the north
band is up to 48 um from a bump. We reran sign-off's drop analysis on the W01
layout with one layer's resistance raised by 10% at a time; the drop scales
with resistance, so the shares add up to the total.

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - W01, mV of 23.7
     - L02, mV of 9.69
   * - M9, V8 and M8
     - 9.7
     - 3.4
   * - rails and stacks (M1 to M4)
     - 7.6
     - 4.4
   * - V4 and M5
     - 2.9
     - 1.0
   * - M6 to M7
     - 2.4
     - 0.4

The top mesh was too sparse (a 1.6 um M9 strap every 25 um), a cell could sit
2.7 um along a rail from its stack, and M8 only sometimes lay over M6, so
current ran along the thin M7 straps. The grid now has M5 straps every
2.688 um, M6 and M8 on one pitch and centre line, and eight 2 um M9 pairs per
bump pitch centred on the bump columns. The M7 straps, the reserved M7 tracks
and the cut pitches are unchanged.

.. code-block:: text

   run   drop/VDD  drop/VSS  power    setup (SS)  hold (FF)  router violations
   W01   3.387%    3.103%    32.2 mW  +25.0 ps    +5.1 ps    0
   L02   1.384%    1.117%    34.5 mW  +20.9 ps    +6.7 ps    0

In L02 sign-off's power, ir, routing, slack and electrical checks were run.
Both drop items passed; the ir check still read FAIL because signoff/pending
listed them, and sign-off refuses a row under which nothing fails, so the rows
were removed. The reserved M7 tracks pass the floorplan check. The grid build warns 106 times (PDN-0110 and
PDN-0195) where M5 straps end on macro supply pins with no room for a via.
