===========================================
D03: DRC windows of the released 2.0 GDS
===========================================

As for release 1.1 (record D01) and W05's layout (record D02), we ran
sign-off's DRC check with further seeds on the grade's GDS, each with its own
``--out``, to put more of the die's 325 squares through the deck. The seeds
ran in the clean clone of run R04 at ``158afa7``, on the GDS that R04's make
streamed from the final DEF of md5 ``b5a54220...`` (the G05 layout, W06's and
R04's), so they judge the released layout itself:

.. code-block:: text

   signoff run signoff/format_selector_1650.toml --only drc --seed N -j 2 --out build/drc_seedN

Seeds 1 and 2 ran beside R04's sign-off step, 3 and 4 beside its own checks
and power reports, 5 and 6 beside ``make signoff-1.1`` (W07), 7 and 8 beside
its own checks and ``make signoff-1.0`` (W08), so their times are not the
check's own. Each ended in SIGNOFF PARTIAL with its one check, drc, passed.
``scripts/drc_windows.py`` counted the squares:

.. code-block:: text

   python3 scripts/drc_windows.py 240.192 123.120 R04/drc SEED1/drc ... SEED8/drc
   grid 25 x 13 = 325 squares of 9.608 x 9.471 um
   drc_windows: 227 of 325 squares covered by 9 runs

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Squares
     - New squares
     - Covered so far
     - Markers judged
     - Check time
   * - R04
     - default
     - 65
     - 65
     - 65
     - 0 (61,161 stock)
     - 1,620 s (the whole run's clock)
   * - D03
     - 1
     - 65
     - 49
     - 114
     - 0 (59,611 stock)
     - 2,220 s
   * - D03
     - 2
     - 65
     - 34
     - 148
     - 0 (59,347 stock)
     - 2,188 s
   * - D03
     - 3
     - 65
     - 24
     - 172
     - 0 (59,681 stock)
     - 2,087 s
   * - D03
     - 4
     - 65
     - 19
     - 191
     - 0 (58,743 stock)
     - 2,100 s
   * - D03
     - 5
     - 65
     - 15
     - 206
     - 0 (60,615 stock)
     - 2,294 s
   * - D03
     - 6
     - 65
     - 11
     - 217
     - 0 (57,606 stock)
     - 2,296 s
   * - D03
     - 7
     - 65
     - 5
     - 222
     - 0 (60,893 stock)
     - 2,375 s
   * - D03
     - 8
     - 65
     - 5
     - 227
     - 0 (62,422 stock)
     - 2,572 s

Every window passed: no marker outside the 15 or 16 rules that a stock
block breaks too. The draw favours the squares with the most signal wire, so
the last seeds added 5 squares each, and 98 of the 325 squares have not been
through the deck. An earlier version of this record split those 98 by
where they lie (under or beside macros, on the die's edge, among standard
cells); the script that counted it was never committed, so the split is
withdrawn and the 98 squares stand undivided. The macros are black boxes to
the deck (their LEF pins only), so a square under a macro holds only the
wires over it.
