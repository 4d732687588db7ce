=======================================
W02 and H04: slew on the test-mode nets
=======================================

The whole sign-off run W02 (commit c189f37, layout H03) failed one class, the
slew limit at the slow corner, in every mode:

.. code-block:: text

   fail slew/func/SS: 18 pins over; worst u_allocator.gen_bitmap[1].gen_macro_1.u_bitmap_1._457_/B1
        0.3272 ns (at most 0.32), u_allocator.gen_bitmap[1].gen_macro_1.u_bitmap_1._449_/B1 0.3272 ns
   fail slew/bist/SS:  the same 18 pins
   fail slew/shift/SS: the same 18 pins

The 18 pins hang on one net of 42 loads, driven by a BUFx3 that the placement
repair had put behind an inverter on ``test_mode``. It reaches the AO32 gates
with which each bitmap wrapper passes its write data through in test mode.
The flow's own report of the same layout showed no violation, and its timer
gave that net 193 ps.

Every mode holds ``test_mode`` and ``scan_en`` by case analysis, so the
nets behind them are constants, and the timer gives a constant net no slew.
``repair_design`` therefore never saw them; sign-off holds every net to the
slew limit whatever its value. With the case analysis lifted, the flow's own
timer read the same net at 327 to 339 ps, and about 50 pins over the limit in
all.

The repair must therefore run with the case analysis on ``test_mode`` and
``scan_en`` lifted, and read the constraints again afterwards. Two places for
it were tried, each judged by ``signoff run --only slack,electrical`` on its
layout (W03 for the final one):

.. list-table::
   :header-rows: 1

   * - Run
     - Repair with the case analysis lifted
     - Slew
     - Setup at SS
     - Hold at FF
   * - W02 (H03)
     - nowhere
     - 18 pins over, worst 327.2 ps
     - +21.4 ps
     - +6.8 ps
   * - H04
     - at placement, after the tree, on global routes and in the ECO stage
     - passed
     - +8.2 ps
     - +9.4 ps
   * - H05
     - in the ECO stage alone
     - passed
     - +19.3 ps
     - +6.4 ps

H04 rebuilt the whole layout, and its new placement cost 13 ps of setup at a
descriptor port register (``desc_ready`` to ``u_egress.buffer_count[0]``).
H05 keeps the layout of H03 up to routing and lets the ECO stage repair the
slews on the routed wires (two nets buffered or resized), and it is the
final layout (commit 3506318).
