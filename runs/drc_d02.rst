===========================================
D02: DRC windows of the release 2.0 GDS
===========================================

As for release 1.1 (record D01), we ran sign-off's DRC check with further
seeds on the grade's GDS, each with its own ``--out``, to put more of the
die's 325 squares through the deck. The seeds ran in a clone at 8db03e4 and
992b6a0 whose grade layout (trial G04) has the final DEF of W05 (md5
``b4a2547b...``); its GDS was streamed there from that DEF, so the two GDS
files differ by the stream's date stamps alone. ``scripts/drc_windows.py``
counted the squares:

.. code-block:: text

   python3 scripts/drc_windows.py 240.192 123.120 W05/drc SEED1/drc SEED2/drc
   grid 25 x 13 = 325 squares of 9.608 x 9.471 um
   drc_windows: 148 of 325 squares covered by 3 runs

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Squares
     - New squares
     - Covered so far
     - Markers judged
     - Check time
   * - W05
     - default
     - 65
     - 65
     - 65
     - 0 (60,425 stock)
     - 1,986 s
   * - D02
     - 1
     - 65
     - 49
     - 114
     - 0 (58,688 stock)
     - 43 min
   * - D02
     - 2
     - 65
     - 34
     - 148
     - 0 (59,167 stock)
     - 43 min

Every window passed: no marker outside the 14 or 15 rules that a stock
block breaks too. Seeds 3 and 4 were started and stopped after a few minutes
to free the machine for CI, so 177 of the 325 squares of the grade's GDS have
not been through the deck. The seeds ran with ``-j 2`` each beside other
runs, so their times are not the check's own.
