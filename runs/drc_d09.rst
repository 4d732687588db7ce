=================================================================
D09: DRC squares of releases 2.2's and 1.2's GDS, further seeds
=================================================================

Sign-off's drc check runs the deck on 65 of the 325 squares of the die in a
run. W15 and W14 each covered their own 65. Further seeds were run in the
working build at ``1b121a5``'s content, whose final DEFs have W15's and
W14's md5 (2.2 ``06f307c6...``, 1.2 ``583efb5a...``), seven at once at two
threads each, from 04:42 to 05:20 UTC:

.. code-block:: text

   signoff run signoff/format_selector_1650_r22.toml --only drc --seed N -j 2 --out build/drc_r22_seedN   # N = 1 to 4
   signoff run signoff/format_selector_r12.toml --only drc --seed N -j 2 --out build/drc_r12_seedN        # N = 1 to 3

The seeds were taken in order, not chosen from their windows as in D05 to
D08. Every run passed with 0 judged markers.

Release 2.2
===========

``drc_table.py`` over the four seeds, all of which read the working build's
GDS (SHA-256 ``ebd848e1...``):

.. code-block:: text

   python3 scripts/drc_windows.py 240.192 123.120 build/drc_r22_seed1/drc build/drc_r22_seed2/drc build/drc_r22_seed3/drc build/drc_r22_seed4/drc --jobs 8
   drc_windows: not covered: (0, 0) (2, 0) (6, 0) (7, 0) (10, 0) (12, 0) (15, 0) (17, 0) (18, 0) (21, 0) (23, 0) (24, 0) (2, 1) (12, 1) (13, 1) (18, 1) (21, 1) (23, 1) (24, 1) (0, 2) (1, 2) (3, 2) (6, 2) (8, 2) (10, 2) (16, 2) (19, 2) (21, 2) (23, 2) (24, 2) (0, 3) (1, 3) (3, 3) (4, 3) (5, 3) (8, 3) (9, 3) (16, 3) (18, 3) (19, 3) (23, 3) (24, 3) (0, 4) (4, 4) (6, 4) (7, 4) (8, 4) (14, 4) (16, 4) (
   drc_windows: 173 of 325 squares covered by 4 runs

.. list-table::
   :header-rows: 1

   * - Seed
     - Squares
     - New squares
     - Covered so far
     - Markers judged
     - Check time
   * - 1
     - 65
     - 65
     - 65
     - 0 (59,939 stock), drc pass
     - 2,152 s
   * - 2
     - 65
     - 49
     - 114
     - 0 (60,409 stock), drc pass
     - 2,196 s
   * - 3
     - 65
     - 37
     - 151
     - 0 (59,194 stock), drc pass
     - 2,117 s
   * - 4
     - 65
     - 22
     - 173
     - 0 (59,876 stock), drc pass
     - 2,174 s

W15's own run read a GDS streamed from the same DEF in its clone (SHA-256
``9424f168...``; the stream writes its date into the file). Counted with
the four seeds by ``drc_windows.py``, it brings the total to 189 of 325
squares.

Release 1.2
===========

``drc_table.py`` over the three seeds, all of which read the working build's
GDS (SHA-256 ``cb7e80b6...``):

.. code-block:: text

   python3 scripts/drc_windows.py 240.192 123.120 build/drc_r12_seed1/drc build/drc_r12_seed2/drc build/drc_r12_seed3/drc --jobs 8
   drc_windows: not covered: (0, 0) (2, 0) (6, 0) (7, 0) (10, 0) (11, 0) (12, 0) (15, 0) (17, 0) (18, 0) (21, 0) (23, 0) (24, 0) (2, 1) (4, 1) (8, 1) (11, 1) (12, 1) (13, 1) (18, 1) (19, 1) (21, 1) (23, 1) (24, 1) (0, 2) (1, 2) (3, 2) (5, 2) (6, 2) (8, 2) (10, 2) (16, 2) (19, 2) (21, 2) (23, 2) (24, 2) (0, 3) (1, 3) (2, 3) (3, 3) (4, 3) (5, 3) (8, 3) (16, 3) (18, 3) (19, 3) (23, 3) (24, 3) (0, 4) 
   drc_windows: 149 of 325 squares covered by 3 runs

.. list-table::
   :header-rows: 1

   * - Seed
     - Squares
     - New squares
     - Covered so far
     - Markers judged
     - Check time
   * - 1
     - 65
     - 65
     - 65
     - 0 (57,883 stock), drc pass
     - 2,198 s
   * - 2
     - 65
     - 49
     - 114
     - 0 (58,248 stock), drc pass
     - 2,170 s
   * - 3
     - 65
     - 35
     - 149
     - 0 (56,612 stock), drc pass
     - 2,126 s

With W14's own run (its clone's GDS, SHA-256 ``091fca92...``, from the same
DEF) the total is 174 of 325 squares.

Not done: the squares that no run has drawn, 136 of release 2.2's and 151 of
release 1.2's; the not-covered lists are cut short above.
