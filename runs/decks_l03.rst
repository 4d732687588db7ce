===================================
L02 and L03: DRC and LVS on the GDS
===================================

With the stream fixed, LVS passed on the L02 layout (7 of 7 items) and DRC
found one rule that stock blocks do not break:

.. code-block:: text

   fail rule/V7.M7.EN.1: 66 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
        at (93.20, 119.90), (90.51, 119.90), (93.26, 117.21) and 63 more

The grid generator trimmed each single-track M7 strap at the outermost M8
strap of its net, so the strap ended flush with that M8 strap's edge. The last
V7 cut of the stack then had no M7 beyond it; the 32 nm strap gives no
enclosure across its width, so the rule needs it along the strap. The M7 straps
now run to the die's edge (``-extend_to_boundary``), which only adds metal on
the two free tracks that they already use. Run L03 rebuilt the layout from the
floorplan:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   drc: 0 violations, 63,898 markers in 14 rules that stock blocks break too
        (the deck ran on 63 of the die's 312 windows)
   PASS  placement, grid, macros, routing (0 router violations), electrical, slack (69 of 69)
   setup  func and bist: SS +18.7 ps, TT +107.7, FF +159.4;  shift: SS +449.9, TT +526.0, FF +565.0
   hold   every mode:    SS +13.4 ps, TT +6.0,  FF +1.4

The deck samples windows, so DRC on the other 249 windows has not been run. The
drop was not measured again on L03: its grid is L02's with longer M7 straps,
and the L02 figures (1.38% and 1.12%) stand for it. Hold at FF now has only
1.4 ps to spare.
