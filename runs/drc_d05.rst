===================================================
D05: DRC squares of release 2.1's GDS, continued
===================================================

Sign-off's DRC check runs the deck on 65 of the 325 squares of the die in
each run, weighted towards the squares with the most signal wire. After
D04, 176 squares of release 2.1's GDS had been through the deck. We ran
further seeds on the same GDS, in the working build, whose final DEF is the
one that W10 and RB01 rebuilt from clean checkouts (md5 ``20958062...``).
Each run had its own ``--out`` and ended in SIGNOFF PARTIAL with its one
check, drc, passed (3 of 3 items).

Choice of seeds
===============

At random, the last squares come up slowly: a square with little signal
wire (the east column of the die and squares over macros) came up in about
one of the seeds we looked at in a hundred, a dense one in one of three.
Each seed was therefore first started and stopped as soon as its 65 window
files were cut, about two and a half minutes in, and the squares of those
files were named. The full run was then made for the seed that added the
most squares to those already covered or running. A stopped seed counts
for nothing here: only full runs are in the table and in the count.

A full run cuts the same windows as its stopped start: on seed 27 the 65
squares and the digests of all 65 files were the same.

Runs
====

.. code-block:: text

   signoff run signoff/format_selector_1650_lp.toml --only drc --seed N -j 2 --out build/drc_lp_seedN
   python3 scripts/drc_windows.py 240.192 123.120 W10/drc D04_SEED11/drc ... SEED260/drc --jobs 7
   drc_windows: 290 of 325 squares covered by 19 runs

.. list-table::
   :header-rows: 1

   * - Seed
     - Squares
     - New squares
     - Covered so far
     - Markers judged
     - Check time
   * - default (W10)
     - 65
     - 65
     - 65
     - 0 (61,599 stock)
     - 1,451 s
   * - 11 (D04)
     - 65
     - 45
     - 110
     - 0 (58,484 stock)
     - 2,064 s
   * - 12 (D04)
     - 65
     - 29
     - 139
     - 0 (61,336 stock)
     - 2,165 s
   * - 13 (D04)
     - 65
     - 23
     - 162
     - 0 (59,854 stock)
     - 1,860 s
   * - 14 (D04)
     - 65
     - 14
     - 176
     - 0 (63,879 stock)
     - 2,020 s
   * - 27
     - 65
     - 22
     - 198
     - 0 (58,605 stock)
     - 1,958 s
   * - 42
     - 65
     - 16
     - 214
     - 0 (58,436 stock)
     - 1,897 s
   * - 44
     - 65
     - 13
     - 227
     - 0 (59,218 stock)
     - 1,970 s
   * - 17
     - 65
     - 9
     - 236
     - 0 (60,513 stock)
     - 1,928 s
   * - 16
     - 65
     - 8
     - 244
     - 0 (60,498 stock)
     - 1,996 s
   * - 15
     - 65
     - 7
     - 251
     - 0 (60,139 stock)
     - 2,088 s
   * - 19
     - 65
     - 8
     - 259
     - 0 (57,586 stock)
     - 2,000 s
   * - 30
     - 65
     - 6
     - 265
     - 0 (56,613 stock)
     - 1,955 s
   * - 32
     - 65
     - 5
     - 270
     - 0 (58,779 stock)
     - 2,216 s
   * - 22
     - 65
     - 4
     - 274
     - 0 (57,794 stock)
     - 2,182 s
   * - 62
     - 65
     - 4
     - 278
     - 0 (62,078 stock)
     - 2,300 s
   * - 54
     - 65
     - 4
     - 282
     - 0 (57,265 stock)
     - 2,090 s
   * - 143
     - 65
     - 5
     - 287
     - 0 (59,037 stock)
     - 2,371 s
   * - 260
     - 65
     - 3
     - 290
     - 0 (60,727 stock)
     - 2,497 s

The first five rows are W10's default draw and D04's seeds. Seeds 27 to 260
ran four or five at a time beside the stopped starts, at ``-j 2``, so their
times are not the check's own. The table's rows were written by a scratch
script from ``drc_windows.py``'s output and each run's ``report.json``; that
script is not committed. We looked at the windows of 244 seeds, among 15 to
283, to choose the 14 full runs.

Open
====

35 of the 325 squares have not been through the deck on this GDS:

.. code-block:: text

   drc_windows: not covered: (0, 0) (24, 0) (24, 1) (0, 2) (3, 2) (19, 2) (24, 4) (1, 5) (8, 5) (21, 5) (3, 6) (6, 6) (8, 6) (19, 6) (24, 6) (1, 7) (8, 8) (19, 8) (24, 8) (1, 9) (11, 9) (14, 9) (24, 9) (1, 10) (11, 10) (14, 10) (19, 10) (24, 10) (1, 11) (14, 11) (21, 11) (24, 11) (14, 12) (22, 12) (24, 12)

From the stopped starts, 21 further full runs would cover 32 of them (seeds
124, 164, 204, 33, 189, 184, 84, 279, 214, 48, 190, 105, 41, 139, 269, 40,
97, 110, 202, 256 and 142, in that order). Squares (0, 2), (14, 10) and
(24, 0) were in none of the 244 seeds' windows.

No marker was judged in any run, so there was nothing to fix.
