=====================================================================
W12: release 1.1's whole sign-off run at the hand-off, SIGNOFF PASS
=====================================================================

``make signoff-1.1`` in W11's clean clone of ``319ed05``, after W11, alone on
the machine, 15:27 to 16:14 UTC, make exit 0. Release 1.1's final DEF has
its recorded md5 ``3c784225...``.

.. code-block:: text

   SIGNOFF PASS format_selector-eco: 30 passed; not applicable: lock, antenna, levels, faults
   figures: power_mw=36.219 period_ns=0.666 setup_slack_ns=0.021011 hold_slack_ns=0.006939
   PASS  drc          3 of 3 items passed, 1480 s
   PASS  record       27 of 27 items passed, 0 s

The record check compared the run's figures with release 1.1's committed rows
of ``runs/signoff.csv`` (W04's): 27 of 27 agree. ``lock`` is not applicable
because the clone has no lock folder beside it.

Own checks and power reports, in the same make: four-state reset on the RTL
and the netlist (451 checks each, 0 errors); scan shift through all 16
chains, PASS; BIST of all 26 macros on the final netlist pass, and each of
the two stuck-bit runs fails exactly one macro, as it must; SLVT 6.63% of
75,112 cells (limit 28%); floorplan check; equivalence of the routed netlist
and release 1.1's RTL, eqcheck exit 0; standard-cell power 2.761 mW idle
(13.4% of 20.554, limit 15%) and 7.301 mW at quarter load (35.5%, limit
40%), power ratios PASS.
