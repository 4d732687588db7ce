==========================================
D01: DRC windows of the release 1.1 GDS
==========================================

Sign-off's DRC check runs the kit's deck on a sample of the die's windows:
the GDS extent is cut into squares of about 10 um (25 x 13 = 325 since the
GDS carries the die outline, record G01), and each run draws 65 of them,
weighted towards the squares with the most signal wire. ``--seed N`` draws
others. We ran the check with further seeds on release 1.1's GDS, each with
its own ``--out``, until most squares had been through the deck.

The GDS of these runs was streamed in the working tree from the same final
DEF as W04's (the DEFs have one md5). The two GDS files differ in their bytes
by the stream's date stamps alone: KLayout's layout comparison found no
difference in cells, instances or shapes between them, and it does find the
difference between either and release 1.0's GDS.

``scripts/drc_windows.py`` names the square of each window file that a run
leaves in its ``drc`` folder, from the span of the file's small shapes, and
counts the squares that the runs cover together.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Squares
     - New squares
     - Covered so far
     - Markers judged
     - Check time
   * - W04
     - default
     - 65
     - 65
     - 65
     - 0 (63,842 stock)
     - 1,659 s
   * - D01
     - 1
     - 65
     - 48
     - 113
     - 0 (60,587 stock)
     - 2,905 s
   * - D01
     - 2
     - 65
     - 33
     - 146
     - 0 (60,745 stock)
     - 2,880 s
   * - D01
     - 3
     - 65
     - 21
     - 167
     - 0 (58,568 stock)
     - 1,542 s
   * - D01
     - 4
     - 65
     - 18
     - 185
     - 0 (59,706 stock)
     - 1,501 s
   * - D01
     - 5
     - 65
     - 13
     - 198
     - 0 (62,382 stock)
     - 1,686 s
   * - D01
     - 6
     - 65
     - 13
     - 211
     - 0 (59,068 stock)
     - 2,828 s
   * - D01
     - 7
     - 65
     - 7
     - 218
     - 0 (62,155 stock)
     - 2,815 s

Every run passed with no marker outside the 14 rules that stock blocks break
too, which the check does not judge. No marker was found, so there was
nothing to fix.

Each window adds fewer new squares than the one before, because the draw
favours the squares with the most signal wire: the seventh further seed
added 7. The 107 squares that no run drew have not been through the deck.
Of them, 60 lie more than half over a macro, and 86 either so or on the
die's edge (counted from the final DEF's macro places), where there is
little signal wire. Of the 218 squares covered, 17 lie mostly over a macro.

The runs took 2.5 GB at most each (``/usr/bin/time``), three threads each
for seeds 1 to 5 and two for 6 and 7, beside other runs, so their times
spread from 25 to 48 minutes.
