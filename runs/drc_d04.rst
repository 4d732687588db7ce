=============================================
D04: DRC windows of release 2.1's final GDS
=============================================

As D03 did for release 2.0, sign-off's DRC check ran with further seeds on
release 2.1's GDS, each with its own ``--out``. The seeds ran in the working
build, whose final DEF (md5 ``20958062...``) is the one that W10's clean
checkout rebuilt, so they judge the released layout:

.. code-block:: text

   signoff run signoff/format_selector_1650_lp.toml --only drc --seed N -j 2 --out build/drc_final_seedN
   python3 scripts/drc_windows.py 240.192 123.120 W10/drc SEED11/drc SEED12/drc SEED13/drc SEED14/drc
   drc_windows: 176 of 325 squares covered by 5 runs

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Squares
     - Covered so far
     - Markers judged
     - Check time
   * - W10
     - default
     - 65
     - 65
     - 0 (61,599 stock)
     - \-
   * - seed 11
     - 11
     - 65
     - 110
     - 0 (58,484 stock)
     - 2,064 s
   * - seed 12
     - 12
     - 65
     - 139
     - 0 (61,336 stock)
     - 2,165 s
   * - seed 13
     - 13
     - 65
     - 162
     - 0 (59,854 stock)
     - 1,860 s
   * - seed 14
     - 14
     - 65
     - 176
     - 0 (63,879 stock)
     - 2,020 s

Seeds 11 and 12 ran beside W10's build and sign-off step, 13 and 14 beside
its sign-off step and own checks, so their times are not the check's own.
Each ended in SIGNOFF PARTIAL with its one check, drc, passed (3 of 3 items):
no marker outside the 14 or 15 rules that a stock block breaks too. 149 of the
325 squares have not been through the deck on this GDS; release 2.0's GDS had
227 of 325 (D03). Seeds 11 and 12 also passed on W09's layout, before the
ECO stage's test_mode repair (record W09); those draws are not counted here.
