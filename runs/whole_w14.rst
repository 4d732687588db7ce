======================================================
W14: release 1.2's whole sign-off run, SIGNOFF PASS
======================================================

``make signoff-1.2 SIGNOFF_FLAGS=--record`` in a clean clone of ``1b121a5``,
02:20 to 04:04 UTC, make exit 0. The clone rebuilt release 1.0's layout for
the frozen check (final DEF md5 ``1183c42b...``, as recorded) and release
1.2's (``583efb5a...``, the working build's). W13's last own checks and, from
02:48, W15 and a local CI run shared the machine with it; the peak of memory
in use was 27 GB.

.. code-block:: text

   SIGNOFF PASS format_selector_r12: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=36.016 period_ns=0.666 setup_slack_ns=0.021285 hold_slack_ns=0.006761 ...
   PASS  drc          3 of 3 items passed, 2422 s
   PASS  mutants      2 of 2 items passed, 2732 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (W14)
     - Release 1.1 (W04)
   * - Setup, ``func`` and ``bist``, SS / TT / FF (ps)
     - +21.3 / +107.5 / +151.9
     - +21.0 / +108.8 / +160.3
   * - Hold, every mode, SS / TT / FF (ps)
     - +24.9 / +15.2 / +6.8
     - +20.3 / +12.9 / +6.9
   * - Port registers off the mean, SS; clock slew at TT
     - 12.5 of 33.3 ps; 26.3 ps
     - 13.9 of 33.3 ps; 32.3 ps
   * - ``power_mw``; macros (estimate)
     - 36.02 mW; 15.66 mW
     - 36.22 mW
   * - Standard cells at full, quarter and idle load
     - 20.357 / 7.197 (35.4%) / 2.691 mW (13.2%)
     - 20.55 / 7.30 / 2.76 mW
   * - Static drop, VDD / VSS (estimate)
     - 1.51% / 1.21%
     - 1.39% (worst rail)
   * - Placed cells; SLVT
     - 73,680; 7.04%
     - 75,112; 6.63%

The frozen check found 0 changes of ports, pins, pin order and outline
against release 1.0's final layout, whose pins release 1.1 kept. Coverage
98.6% of lines and 98.7% of branches; the mutants check caught 90% of all
and 85% of the control mutants, with survivors 3, 6, 28, 96, 101 and 107, the
same as release 1.1's draw (record M02).

Own checks and power reports in the same make, all passed: four-state reset
on the RTL and the netlist (451 checks each, 0 errors); scan shift through
16 chains; BIST of all 26 macros on the netlist, and each stuck-bit run
failing exactly its macro; SLVT 7.04% of 73,680 cells; floorplan check;
equivalence of the routed netlist and release 1.2's RTL with every x free,
eqcheck exit 0; power ratios and the macro power check. The run wrote
release 1.2's figures to the clone's ``runs/signoff.csv``, and those rows are
committed. DRC ran on 65 of the 325 squares, as each run does.
