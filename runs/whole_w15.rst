======================================================
W15: release 2.2's whole sign-off run, SIGNOFF PASS
======================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ``1b121a5``,
02:48 to 04:39 UTC, make exit 0. The clone rebuilt release 2.1's layout for
the frozen check (final DEF md5 ``20958062...``, as recorded) and release
2.2's with the hold pad of its ECO stage (``06f307c6...``, the working
build's). W14 and, from 03:33, a local CI run shared the machine with it; the
peak of memory in use was 27 GB.

.. code-block:: text

   SIGNOFF PASS format_selector_1650_r22: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=37.307 period_ns=0.606 setup_slack_ns=0.001523 hold_slack_ns=0.005941 ...
   setup/func/SS  0.001523 ns (at least 0), free_data[28] to u_allocator.gen_free_entry[1].fields[27]$_DFF_P_/D
   hold/func/FF   0.005941 ns (at least 0), gen_lane[4].u_lane.u_buffer_1.write_address_q[5]$_DFF_P_/QN to gen_lane[4].u_lane.u_buffer_1.u_macro/waddr_in[5]

.. list-table::
   :header-rows: 1

   * - Figure
     - W15 (release 2.2)
     - W13 (no pad)
     - W10 (release 2.1)
   * - Setup, ``func`` and ``bist``, SS / TT / FF (ps)
     - +1.5 / +79.2 / +118.2
     - +1.7 / +76.3 / +115.1
     - +4.0 / +75.1 / +113.9
   * - Hold, every mode, SS / TT / FF (ps)
     - +18.8 / +15.8 / +5.9
     - +18.8 / +11.0 / +3.9
     - +7.9 / +8.3 / +7.5
   * - ``power_mw`` (target 37.45)
     - 37.307
     - 37.226
     - 37.298
   * - Standard cells, full / quarter / idle (targets 20.30 / 7.29 / 2.84 mW)
     - 20.176 / 7.114 / 2.661
     - 20.095 / 7.069 / 2.616
     - 20.159 / 6.816 / 2.256
   * - Placed cells; SLVT
     - 73,710; 10.85%
     - 73,702; 7.19%
     - 73,557; 10.08%
   * - Static drop VDD / VSS (estimate)
     - 1.27% / 1.15%
     - 1.27% / 1.15%
     - 1.47% / 1.31%

The pad lifted hold at FF from 3.9 to 5.9 ps; the worst hold path is now
inside lane 4. It cost power: in the ECO stage the pad goes in ahead of the
power recovery and leaves its own endpoint at -3.1 ps of setup until the
setup repair that follows, so the recovery, which in W13's layout resized
5,577 cells, took itself back (RSZ-9930), and the SLVT share rose from 7.19%
to 10.85%. Every power figure stays under release 2.1's targets.

The frozen check found 0 changes against release 2.1's final layout. The
mutants check drew survivors 3, 6, 28, 96, 101, 108 and 109, as W10 and W13
did. Own checks and power reports in the same make all passed: four-state
reset on the RTL and the netlist (451 checks each, 0 errors); scan shift
through 16 chains; BIST of all 26 macros on the netlist, and each stuck-bit
run failing exactly its macro; SLVT 10.85% of 73,710 cells; floorplan check;
equivalence of the routed netlist and release 2.2's RTL in two steps (exit 0
and 0) and the clone fault run exit 1, as it must; power ratios (35.3% and
13.2% of full load), release 2.1's three targets, and the macro power check.
The run's figures in the clone's ``runs/signoff.csv`` are committed. DRC ran
on 65 of the 325 squares, as each run does.
