===================================================================
W13: release 2.2's first whole sign-off run, 3.9 ps of hold at FF
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ``f1e54cc``,
00:35 to 02:24 UTC, make exit 0, alone on the machine until its own checks:
the rerun of release 2.2's ECO stage below and, from 02:20, W14's layout
builds overlapped its last own checks and power reports. The clone rebuilt
release 2.1's layout (final DEF md5 ``20958062...``, as recorded) for the
frozen check and release 2.2's (``aea28abd...``, the working build's).

.. code-block:: text

   SIGNOFF PASS format_selector_1650_r22: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=37.226 period_ns=0.606 setup_slack_ns=0.001676 hold_slack_ns=0.003917 ...
   PASS  drc          3 of 3 items passed, 2161 s
   PASS  mutants      2 of 2 items passed, 2241 s

Own checks and power reports, in the same make, all passed: four-state reset
on the RTL and the netlist (451 checks each, 0 errors); scan shift through
16 chains (16,154 flops); BIST of all 26 macros on the netlist, and each
stuck-bit run failing exactly its one macro; SLVT 7.19% of 73,702 cells;
floorplan check; equivalence of the routed netlist and release 2.2's RTL in
two steps (exit 0 and 0), and the clone fault run exit 1, as it must;
standard-cell power 20.095 / 7.069 / 2.616 mW at full, quarter and idle load
against release 2.1's targets of 20.30 / 7.29 / 2.84 (35.2% and 13.0% of
full load).

The mutants check drew the same seven survivors as release 2.1's run W10
(3, 6, 28, 96, 101, 108, 109), on lines that the mend does not touch.

What it decided
===============

Hold at FF was +3.9 ps, on one path: ``desc_ready`` to
``u_egress.buffer_count[0]``, whose input delay the port budget sets from a
register's clock. Every mode passes at 0, but the block keeps 5 ps at FF for
the chip's own hold spread, as release 2.1 does. The next endpoint had
7.3 ps. The same endpoint had 131 ps of setup at SS, so release 2.2's ECO
stage now pads its D pin with one buffer (``flow/r22/eco_hold_pins.txt``,
``1b121a5``), from the routed database:

.. list-table::
   :header-rows: 1

   * - ECO stage's own report
     - W13's layout
     - With the pad
   * - Setup SS, ps
     - +2.76
     - +3.11
   * - Hold FF, ps
     - +5.04
     - +8.35
   * - Final DEF md5
     - ``aea28abd...``
     - ``06f307c6...``

Setup at SS read +1.7 ps in sign-off against the stage's +2.8, and hold at
FF +3.9 against +5.0. W13's figures were written to the clone's
``runs/signoff.csv`` and not committed; release 2.2's are W15's. DRC ran on
65 of the 325 squares, as each run does.
