==================================================
D08: DRC squares of release 1.1's GDS, continued
==================================================

D06 left 34 of the 325 squares of release 1.1's GDS outside sign-off's DRC
check. Its run folders were lost with the machine's build folders before
they could be counted with further runs, so this record first cuts their
windows again, then adds full runs for the squares that were left.

The layout
==========

At ``a5def3d`` the working build was made afresh from synthesis
(``make lp-layout``, ``make grade-layout``, ``make eco-layout``, eight and
six threads). Release 1.1's final DEF has its recorded md5 (``3c784225...``),
and every full run below read the GDS streamed from it, whose SHA-256 each run's
report gives as ``b84ba234...``; ``drc_table.py`` stops on a run that read
another. At ``319ed05`` a clean clone built the same four final DEFs again
(2.1 ``20958062...``, 2.0 ``b5a54220...``, 1.1 ``3c784225...``, 1.0
``1183c42b...``).

D06's runs, windows cut again
=============================

A run's windows follow from its seed and the GDS. For each of D06's 18
draws (seeds 10, 7, 6, 16, 9, 58, 3, 28, 19, 5, 53, 88, 1, 108, 23, 139, 143
and 110) sign-off's
drc check was started with that seed and stopped once its 65 window files
were cut, and the files were kept. ``drc_windows.py`` over these folders in
D06's order gives D06's table line by line (65, 52, 39, 27, 21, 14, 12, 9,
7, 7, 7, 6, 5, 4, 4, 4, 4 and 4 new squares) and the same 34 squares not
covered, so these are the windows that D06's runs judged, on the same GDS.
The deck did not run on them again: their markers are those of record D06
(0 judged). In the table they are marked D06.

Choice of seeds
===============

As in D05 and D06: each seed was first started and stopped once its window files
were cut, its squares named from the files, and the full run was made for
the seed that added the most squares to those covered or running. We looked at
the windows of 273 further seeds, among 40 to 587, to choose the 21 full
runs; the last square, (24, 0), came up in the windows of seed 454 alone among them.
The full runs went five to nine at a time at ``-j 2`` beside the stopped
starts, so their times are not the check's own. Each ended in SIGNOFF
PARTIAL with its one check, drc, passed (3 of 3 items).

Runs
====

.. code-block:: text

   signoff run signoff/format_selector_eco.toml --only drc --seed N -j 2 --out build/drc_eco_seedN
   python3 scripts/drc_table.py 240.192 123.120 --gds b84ba234... "10 (D06)=build/drc_win_eco_10" ... "N=build/drc_eco_seedN" ...
   # drc_table.py runs drc_windows.py and prints its command and count lines:
   python3 scripts/drc_windows.py 240.192 123.120 build/drc_win_eco_10/drc build/drc_win_eco_7/drc build/drc_win_eco_6/drc build/drc_win_eco_16/drc build/drc_win_eco_9/drc build/drc_win_eco_58/drc build/drc_win_eco_3/drc build/drc_win_eco_28/drc build/drc_win_eco_19/drc build/drc_win_eco_5/drc build/drc_win_eco_53/drc build/drc_win_eco_88/drc build/drc_win_eco_1/drc build/drc_win_eco_108/drc build/drc_win_eco_23/drc build/drc_win_eco_139/drc build/drc_win_eco_143/drc build/drc_win_eco_110/drc build/drc_eco_seed164/drc build/drc_eco_seed312/drc build/drc_eco_seed132/drc build/drc_eco_seed161/drc build/drc_eco_seed309/drc build/drc_eco_seed313/drc build/drc_eco_seed325/drc build/drc_eco_seed326/drc build/drc_eco_seed398/drc build/drc_eco_seed152/drc build/drc_eco_seed189/drc build/drc_eco_seed190/drc build/drc_eco_seed341/drc build/drc_eco_seed346/drc build/drc_eco_seed351/drc build/drc_eco_seed40/drc build/drc_eco_seed401/drc build/drc_eco_seed415/drc build/drc_eco_seed422/drc build/drc_eco_seed454/drc build/drc_eco_seed62/drc --jobs 7
   drc_windows: not covered: none
   drc_windows: 325 of 325 squares covered by 39 runs

.. list-table::
   :header-rows: 1

   * - Seed
     - Squares
     - New squares
     - Covered so far
     - Markers judged
     - Check time
   * - 10 (D06)
     - 65
     - 65
     - 65
     - record D06
     - see there
   * - 7 (D06)
     - 65
     - 52
     - 117
     - record D06
     - see there
   * - 6 (D06)
     - 65
     - 39
     - 156
     - record D06
     - see there
   * - 16 (D06)
     - 65
     - 27
     - 183
     - record D06
     - see there
   * - 9 (D06)
     - 65
     - 21
     - 204
     - record D06
     - see there
   * - 58 (D06)
     - 65
     - 14
     - 218
     - record D06
     - see there
   * - 3 (D06)
     - 65
     - 12
     - 230
     - record D06
     - see there
   * - 28 (D06)
     - 65
     - 9
     - 239
     - record D06
     - see there
   * - 19 (D06)
     - 65
     - 7
     - 246
     - record D06
     - see there
   * - 5 (D06)
     - 65
     - 7
     - 253
     - record D06
     - see there
   * - 53 (D06)
     - 65
     - 7
     - 260
     - record D06
     - see there
   * - 88 (D06)
     - 65
     - 6
     - 266
     - record D06
     - see there
   * - 1 (D06)
     - 65
     - 5
     - 271
     - record D06
     - see there
   * - 108 (D06)
     - 65
     - 4
     - 275
     - record D06
     - see there
   * - 23 (D06)
     - 65
     - 4
     - 279
     - record D06
     - see there
   * - 139 (D06)
     - 65
     - 4
     - 283
     - record D06
     - see there
   * - 143 (D06)
     - 65
     - 4
     - 287
     - record D06
     - see there
   * - 110 (D06)
     - 65
     - 4
     - 291
     - record D06
     - see there
   * - 164
     - 65
     - 5
     - 296
     - 0 (59,976 stock), drc pass
     - 896 s
   * - 312
     - 65
     - 3
     - 299
     - 0 (61,714 stock), drc pass
     - 989 s
   * - 132
     - 65
     - 2
     - 301
     - 0 (58,430 stock), drc pass
     - 889 s
   * - 161
     - 65
     - 2
     - 303
     - 0 (59,997 stock), drc pass
     - 910 s
   * - 309
     - 65
     - 2
     - 305
     - 0 (60,371 stock), drc pass
     - 936 s
   * - 313
     - 65
     - 2
     - 307
     - 0 (61,460 stock), drc pass
     - 954 s
   * - 325
     - 65
     - 2
     - 309
     - 0 (60,621 stock), drc pass
     - 907 s
   * - 326
     - 65
     - 2
     - 311
     - 0 (62,068 stock), drc pass
     - 897 s
   * - 398
     - 65
     - 2
     - 313
     - 0 (59,387 stock), drc pass
     - 933 s
   * - 152
     - 65
     - 1
     - 314
     - 0 (58,287 stock), drc pass
     - 980 s
   * - 189
     - 65
     - 1
     - 315
     - 0 (59,198 stock), drc pass
     - 1,022 s
   * - 190
     - 65
     - 1
     - 316
     - 0 (61,212 stock), drc pass
     - 1,028 s
   * - 341
     - 65
     - 1
     - 317
     - 0 (61,207 stock), drc pass
     - 1,011 s
   * - 346
     - 65
     - 1
     - 318
     - 0 (61,312 stock), drc pass
     - 1,019 s
   * - 351
     - 65
     - 1
     - 319
     - 0 (61,050 stock), drc pass
     - 1,037 s
   * - 40
     - 65
     - 1
     - 320
     - 0 (61,418 stock), drc pass
     - 961 s
   * - 401
     - 65
     - 1
     - 321
     - 0 (61,372 stock), drc pass
     - 1,020 s
   * - 415
     - 65
     - 1
     - 322
     - 0 (61,505 stock), drc pass
     - 991 s
   * - 422
     - 65
     - 1
     - 323
     - 0 (62,150 stock), drc pass
     - 1,023 s
   * - 454
     - 65
     - 1
     - 324
     - 0 (58,420 stock), drc pass
     - 982 s
   * - 62
     - 65
     - 1
     - 325
     - 0 (62,222 stock), drc pass
     - 1,029 s

Open
====

None: every square of the GDS has been through the deck, and no marker was
judged in any run, so there was nothing to fix. The scripts that started and
stopped the seeds and chose them are not committed; ``drc_table.py``
wrote the table from the run folders.
