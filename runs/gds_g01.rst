=============================================
G01: the die outline in the GDS, DRC and LVS
=============================================

The GDS of the released layout (the final DEF of W03 and R01) had no outline
layer, and its extent was 238.464 x 123.120 um against the abstract's
240.192 x 123.120 um. The stream read the DEF's die area but had no layer for
it (``No mapping for purpose 'OUTLINE'``), so the extent came from the drawn
shapes alone. The pins on the west, south and north edges reach the die's
edge, while the east edge has no pins and the last row ends 1.728 um inside
it, at the core's edge.

Fix
===

``scripts/stream_gds.py`` now has the reader write the DEF's ``DIEAREA`` as
the top cell's outline, on the layer that the platform's layer map names
``DIEAREA`` (235/0). Before it writes the GDS, the script reads the die area
from the DEF's text and stops with exit 1, writing nothing, unless the top
cell's extent is exactly that box and the outline layer holds exactly that
rectangle. A layer map without one ``DIEAREA`` entry also stops it.

We streamed the released DEF with the Makefile's command line for
``build/flow/final/format_selector.gds`` (70 s, 0.34 GB) and compared the
result with the released GDS. The two have the same 273 cells, the same
959,876 instances in the top cell and the same top-level shapes on every one
of the 43 layers that the released GDS holds. The new GDS adds layer 235/0
with one rectangle in the top cell, and no master cell gets an outline.

.. list-table::
   :header-rows: 1

   * - GDS
     - Released
     - Streamed with the fix
   * - Extent
     - (0, 0) to (238.464, 123.120) um
     - (0, 0) to (240.192, 123.120) um
   * - Layer 235/0
     - none
     - one rectangle, the die
   * - Cells, top-level instances
     - 273, 959,876
     - 273, 959,876
   * - DRC windows of the die
     - 312 (24 x 13)
     - 325 (25 x 13)

The check's failing case
========================

A copy of the released DEF with its die area narrowed to 238.000 um, so that
the last row ends 0.464 um outside it, was streamed with the same command:

.. code-block:: text

   stream_gds: extent (0,0;238.464,123.12) um and outline (0,0;238,123.12) um differ
   from the die area (0,0;238,123.12) um; nothing written

It exited 1 after 87 s and left no GDS. A copy of the platform's technology
file without the ``DIEAREA`` entry stopped it at once with
``maps DIEAREA 0 times, not once``. The small DEF in
``tests/cases/stream_gds/die_short.def`` (two inverters, one of them across
the east edge of a 1.08 um die) stops it the same way in 1.4 s, so the
failing case can be run again without the full layout. The same DEF without
that inverter streams with exit 0.

DRC and LVS
===========

The GDS streamed with the fix was checked with ``signoff run --only drc,lvs
-j 4`` (seed 0) in a clone of commit 82cdfad with the edited script, whose
build folder held copies of the released netlist and DEF.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 236 s
   PASS  drc          3 of 3 items passed, 1386 s
         note: the deck ran on 65 of the die's 325 windows; --seed draws others
         note: 62875 markers lie in 14 rules that stock blocks break too, and are not judged
   lvs   wells   0 n-wells reach no tap (fill every row)
         ports   0 of 771 ports lack their label on their pin
         shorts  0 shorts
         opens   0 of 77924 nets open

Both checks first held the GDS to the database (0 wires, vias or pins missing,
0 cells differ). No marker lies in a rule beyond the stock ones. The 62,875
stock markers fall in the same 14 rules as R01's 64,652 (V7.M8.AUX.2,
V4.M5.AUX.2, V5.M6.AUX.2, V2.M3.AUX.2, LIG.S.4-5, M1.S.2, M4.S.5,
LIG.LISD.S.7, M5.S.5, V0.S.1, V1.S.4, M4.S.3, M4.S.4, LIG.SDT.S.8). The counts
differ because the windows differ. The deck does not read layer 235.

A second draw, ``--only drc --seed 1`` with its own output folder, passed
too (3 of 3 items, 0 violations, 59,866 markers in the same 14 stock rules).
LVS was not run again, because it traces the whole GDS and draws no sample.

Windows
=======

The DRC check cuts the die's extent into squares of about 10 um and runs the
deck on a fifth of them (at least 36). The seed draws the squares, weighted
toward those with more signal wire. The report gives only the count. The
``drc`` folder of a run holds one file a window (``window0.gds`` is the one
with the most wire), with every shape that touches the square or a 0.6 um
margin around it, whole, and the nearest tap cell. Because the grid follows
the GDS's extent, the outline moved it from 24 columns of 9.936 um to 25 of
9.608 um, so windows of earlier runs cannot be matched with these.

We named the square of each window file from the span of its small shapes
(vias and cell shapes under 1 um). Every span is its square with the margin,
clipped where the die's edge holds only pins. A digest of each file's shapes
gives the same count without the grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - DRC time
     - Peak memory
   * - seed 0, drc and lvs
     - 65
     - 1386 s (run 1391 s)
     - 4.1 GB
   * - seed 1, drc
     - 65
     - 1734 s (run 1738 s)
     - 2.6 GB
   * - both seeds
     - 113 of 325
     -
     -

The two draws share 17 squares, and the files of each shared square have the
same digest. Peak memory is the largest resident set of one process
(``/usr/bin/time -v``), which was the sign-off command's own. The sum over
the process tree, sampled every 10 s, reached 3.1 GB in seed 1, with the four
deck processes at about 0.45 GB each. In seed 0 the samples began only after
4 minutes, past the command's own peak, and reached 3.2 GB. Other jobs shared
the machine in both runs (a load of about 10 on 15 cores during seed 1).

Not checked
===========

- DRC has run on 113 of the 325 windows. The other 212 have not been checked
  on this GDS.
- The GDS was not streamed by ``make`` itself, and the ECO stage was not run
  again. The released DEF was streamed with the rule's command line.
- The macros still have no layout of their own and stay black boxes in both
  checks.
