=============================================
D06: DRC squares of release 1.1's GDS, again
=============================================

D01 ran sign-off's DRC check with seven further seeds on release 1.1's GDS
and counted 218 of the 325 squares through the deck, but its window folders
were not kept, so those squares cannot be named or counted with others. We
counted afresh. The runs read the working build's GDS of release 1.1, whose
final DEF is the one that RB01 rebuilt from a clean checkout (md5
``3c784225...``), with release 1.1's configuration. Each run had its own
``--out`` and ended in SIGNOFF PARTIAL with its one check, drc, passed (3 of
3 items).

Seeds were chosen as in D05: each was first started and stopped once its
window files were cut, and the full run was made for the seed that added the

Runs
====

.. code-block:: text

   signoff run signoff/format_selector_eco.toml --only drc --seed N -j 2 --out build/drc_eco_seedN
   python3 scripts/drc_windows.py 240.192 123.120 SEED10/drc SEED7/drc ... SEED110/drc --jobs 7
   drc_windows: 291 of 325 squares covered by 18 runs

.. list-table::
   :header-rows: 1

   * - Seed
     - Squares
     - New squares
     - Covered so far
     - Markers judged
     - Check time
   * - 10
     - 65
     - 65
     - 65
     - 0 (58,472 stock)
     - 2,174 s
   * - 7
     - 65
     - 52
     - 117
     - 0 (62,155 stock)
     - 2,188 s
   * - 6
     - 65
     - 39
     - 156
     - 0 (59,068 stock)
     - 2,125 s
   * - 16
     - 65
     - 27
     - 183
     - 0 (61,042 stock)
     - 2,169 s
   * - 9
     - 65
     - 21
     - 204
     - 0 (59,721 stock)
     - 2,153 s
   * - 58
     - 65
     - 14
     - 218
     - 0 (59,778 stock)
     - 1,981 s
   * - 3
     - 65
     - 12
     - 230
     - 0 (58,568 stock)
     - 1,971 s
   * - 28
     - 65
     - 9
     - 239
     - 0 (57,123 stock)
     - 2,131 s
   * - 19
     - 65
     - 7
     - 246
     - 0 (59,435 stock)
     - 2,207 s
   * - 5
     - 65
     - 7
     - 253
     - 0 (62,382 stock)
     - 2,409 s
   * - 53
     - 65
     - 7
     - 260
     - 0 (63,230 stock)
     - 2,531 s
   * - 88
     - 65
     - 6
     - 266
     - 0 (57,845 stock)
     - 2,367 s
   * - 1
     - 65
     - 5
     - 271
     - 0 (60,587 stock)
     - 2,546 s
   * - 108
     - 65
     - 4
     - 275
     - 0 (61,371 stock)
     - 2,529 s
   * - 23
     - 65
     - 4
     - 279
     - 0 (60,608 stock)
     - 2,553 s
   * - 139
     - 65
     - 4
     - 283
     - 0 (58,443 stock)
     - 2,599 s
   * - 143
     - 65
     - 4
     - 287
     - 0 (60,878 stock)
     - 2,648 s
   * - 110
     - 65
     - 4
     - 291
     - 0 (61,782 stock)
     - 2,538 s

The runs went four or five at a time beside the stopped starts, at ``-j 2``,
so their times are not the check's own. The table's rows were written by a
scratch script from ``drc_windows.py``'s output and each run's
``report.json``; that script is not committed. We looked at the windows of 226
seeds (the default, and others among 1 to 333) to choose the 18 full runs.

Open
====

34 of the 325 squares have not been through the deck on this GDS:

.. code-block:: text

   drc_windows: not covered: (0, 0) (18, 0) (24, 0) (24, 1) (0, 2) (8, 3) (24, 3) (6, 4) (24, 4) (1, 5) (3, 5) (8, 5) (1, 6) (3, 6) (6, 6) (24, 6) (1, 7) (3, 8) (8, 8) (24, 8) (1, 9) (11, 9) (24, 9) (19, 10) (24, 10) (11, 11) (21, 11) (24, 11) (0, 12) (1, 12) (20, 12) (21, 12) (23, 12) (24, 12)

From the stopped starts, 19 further full runs would cover 31 of them (seeds
164, 312, 325, 132, 326, 313, 309, 161, 86, 152, 189, 105, 59, 48, 97, 40,
190, 75 and 62, in that order). Squares (0, 2), (21, 12) and (24, 0) were in
none of the 226 seeds' windows.

No marker was judged in any run, so there was nothing to fix.
