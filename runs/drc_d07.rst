=====================================================
D07: DRC squares of release 2.1's GDS, third round
=====================================================

D05 left 35 of the 325 squares of release 2.1's GDS outside sign-off's DRC
check. Its run folders were lost with the machine's build folders before
they could be counted with further runs, so this record first cuts their
windows again, then adds full runs for the squares that were left.

The layout
==========

At ``a5def3d`` the working build was made afresh from synthesis
(``make lp-layout``, ``make grade-layout``, ``make eco-layout``, eight and
six threads). Release 2.1's final DEF has W10's md5 (``20958062...``), and
every full run below read the GDS streamed from it, whose SHA-256 each run's
report gives as ``1b39b62e...``; ``drc_table.py`` stops on a run that read
another. At ``319ed05`` a clean clone built the same four final DEFs again
(2.1 ``20958062...``, 2.0 ``b5a54220...``, 1.1 ``3c784225...``, 1.0
``1183c42b...``).

D05's runs, windows cut again
=============================

A run's windows follow from its seed and the GDS. For each of D05's 19
draws (W10's default, D04's seeds 11 to 14 and D05's 14 seeds) sign-off's
drc check was started with that seed and stopped once its 65 window files
were cut, and the files were kept. ``drc_windows.py`` over these folders in
D05's order gives D05's table line by line (65, 45, 29, 23, 14, 22, 16, 13,
9, 8, 7, 8, 6, 5, 4, 4, 4, 5 and 3 new squares) and the same 35 squares not
covered, so these are the windows that D05's runs judged, on the same GDS.
The deck did not run on them again: their markers are those of records
W10, D04 and D05 (0 judged in each). In the table they are marked D05.

Choice of seeds
===============

As in D05: each seed was first started and stopped once its window files
were cut, its squares named from the files, and the full run was made for
the seed that added the most squares to those covered or running. We looked at
the windows of 430 further seeds, among 33 to 692, to choose the 24 full
runs; the last square, (14, 10), came up in the windows of seed 493 alone among them.
The full runs went five to nine at a time at ``-j 2`` beside the stopped
starts, so their times are not the check's own. Each ended in SIGNOFF
PARTIAL with its one check, drc, passed (3 of 3 items).

Runs
====

.. code-block:: text

   signoff run signoff/format_selector_1650_lp.toml --only drc --seed N -j 2 --out build/drc_lp_seedN
   python3 scripts/drc_table.py 240.192 123.120 --gds 1b39b62e... "default (D05)=build/drc_win_lp_default" ... "N=build/drc_lp_seedN" ...
   # drc_table.py runs drc_windows.py and prints its command and count lines:
   python3 scripts/drc_windows.py 240.192 123.120 build/drc_win_lp_default/drc build/drc_win_lp_11/drc build/drc_win_lp_12/drc build/drc_win_lp_13/drc build/drc_win_lp_14/drc build/drc_win_lp_27/drc build/drc_win_lp_42/drc build/drc_win_lp_44/drc build/drc_win_lp_17/drc build/drc_win_lp_16/drc build/drc_win_lp_15/drc build/drc_win_lp_19/drc build/drc_win_lp_30/drc build/drc_win_lp_32/drc build/drc_win_lp_22/drc build/drc_win_lp_62/drc build/drc_win_lp_54/drc build/drc_win_lp_143/drc build/drc_win_lp_260/drc build/drc_lp_seed124/drc build/drc_lp_seed164/drc build/drc_lp_seed189/drc build/drc_lp_seed33/drc build/drc_lp_seed204/drc build/drc_lp_seed184/drc build/drc_lp_seed279/drc build/drc_lp_seed84/drc build/drc_lp_seed105/drc build/drc_lp_seed110/drc build/drc_lp_seed139/drc build/drc_lp_seed142/drc build/drc_lp_seed190/drc build/drc_lp_seed202/drc build/drc_lp_seed214/drc build/drc_lp_seed256/drc build/drc_lp_seed269/drc build/drc_lp_seed285/drc build/drc_lp_seed329/drc build/drc_lp_seed40/drc build/drc_lp_seed401/drc build/drc_lp_seed415/drc build/drc_lp_seed454/drc build/drc_lp_seed493/drc --jobs 7
   drc_windows: not covered: none
   drc_windows: 325 of 325 squares covered by 43 runs

.. list-table::
   :header-rows: 1

   * - Seed
     - Squares
     - New squares
     - Covered so far
     - Markers judged
     - Check time
   * - default (D05)
     - 65
     - 65
     - 65
     - record D05
     - see there
   * - 11 (D05)
     - 65
     - 45
     - 110
     - record D05
     - see there
   * - 12 (D05)
     - 65
     - 29
     - 139
     - record D05
     - see there
   * - 13 (D05)
     - 65
     - 23
     - 162
     - record D05
     - see there
   * - 14 (D05)
     - 65
     - 14
     - 176
     - record D05
     - see there
   * - 27 (D05)
     - 65
     - 22
     - 198
     - record D05
     - see there
   * - 42 (D05)
     - 65
     - 16
     - 214
     - record D05
     - see there
   * - 44 (D05)
     - 65
     - 13
     - 227
     - record D05
     - see there
   * - 17 (D05)
     - 65
     - 9
     - 236
     - record D05
     - see there
   * - 16 (D05)
     - 65
     - 8
     - 244
     - record D05
     - see there
   * - 15 (D05)
     - 65
     - 7
     - 251
     - record D05
     - see there
   * - 19 (D05)
     - 65
     - 8
     - 259
     - record D05
     - see there
   * - 30 (D05)
     - 65
     - 6
     - 265
     - record D05
     - see there
   * - 32 (D05)
     - 65
     - 5
     - 270
     - record D05
     - see there
   * - 22 (D05)
     - 65
     - 4
     - 274
     - record D05
     - see there
   * - 62 (D05)
     - 65
     - 4
     - 278
     - record D05
     - see there
   * - 54 (D05)
     - 65
     - 4
     - 282
     - record D05
     - see there
   * - 143 (D05)
     - 65
     - 5
     - 287
     - record D05
     - see there
   * - 260 (D05)
     - 65
     - 3
     - 290
     - record D05
     - see there
   * - 124
     - 65
     - 3
     - 293
     - 0 (61,586 stock), drc pass
     - 974 s
   * - 164
     - 65
     - 3
     - 296
     - 0 (58,573 stock), drc pass
     - 917 s
   * - 189
     - 65
     - 2
     - 298
     - 0 (59,384 stock), drc pass
     - 962 s
   * - 33
     - 65
     - 2
     - 300
     - 0 (57,665 stock), drc pass
     - 938 s
   * - 204
     - 65
     - 3
     - 303
     - 0 (61,138 stock), drc pass
     - 975 s
   * - 184
     - 65
     - 2
     - 305
     - 0 (59,582 stock), drc pass
     - 985 s
   * - 279
     - 65
     - 2
     - 307
     - 0 (55,945 stock), drc pass
     - 919 s
   * - 84
     - 65
     - 2
     - 309
     - 0 (60,180 stock), drc pass
     - 998 s
   * - 105
     - 65
     - 1
     - 310
     - 0 (59,412 stock), drc pass
     - 949 s
   * - 110
     - 65
     - 1
     - 311
     - 0 (58,232 stock), drc pass
     - 921 s
   * - 139
     - 65
     - 1
     - 312
     - 0 (57,156 stock), drc pass
     - 901 s
   * - 142
     - 65
     - 1
     - 313
     - 0 (60,284 stock), drc pass
     - 883 s
   * - 190
     - 65
     - 1
     - 314
     - 0 (60,249 stock), drc pass
     - 892 s
   * - 202
     - 65
     - 1
     - 315
     - 0 (58,947 stock), drc pass
     - 897 s
   * - 214
     - 65
     - 1
     - 316
     - 0 (62,018 stock), drc pass
     - 927 s
   * - 256
     - 65
     - 1
     - 317
     - 0 (59,452 stock), drc pass
     - 903 s
   * - 269
     - 65
     - 1
     - 318
     - 0 (58,041 stock), drc pass
     - 884 s
   * - 285
     - 65
     - 1
     - 319
     - 0 (57,586 stock), drc pass
     - 904 s
   * - 329
     - 65
     - 1
     - 320
     - 0 (59,083 stock), drc pass
     - 939 s
   * - 40
     - 65
     - 1
     - 321
     - 0 (59,327 stock), drc pass
     - 907 s
   * - 401
     - 65
     - 1
     - 322
     - 0 (60,799 stock), drc pass
     - 1,021 s
   * - 415
     - 65
     - 1
     - 323
     - 0 (60,614 stock), drc pass
     - 1,018 s
   * - 454
     - 65
     - 1
     - 324
     - 0 (57,590 stock), drc pass
     - 974 s
   * - 493
     - 65
     - 1
     - 325
     - 0 (60,251 stock), drc pass
     - 1,012 s

Open
====

None: every square of the GDS has been through the deck, and no marker was
judged in any run, so there was nothing to fix. The scripts that started and
stopped the seeds and chose them are not committed; ``drc_table.py``
wrote the table from the run folders.
