=======================================
P01 to P03: first placements and paths
=======================================

The first placement of the whole block (P01, commit 914e1da) missed the
666 ps period by 92 ps at SS in ``func``, with no timing repair in the flow.
We read the worst paths and moved each fix into the RTL.

.. list-table::
   :header-rows: 1

   * - Path
     - P01
     - Cause
     - Fix
   * - ``gen_lane[*].u_lane.busy_q`` to ``u_bist_control.quiet_q``
     - -91.65
     - busy flags gathered from all eight lanes across the block in one cycle
     - the busy sum registered once in the top (9b717bf)
   * - ``u_allocator.engine_state`` to ``u_allocator.new_word``
     - -89.07
     - a state decode chose the read macro ahead of the 64-bit decrement, and
       its select fanned out to 64 multiplexers
     - the read macro registered when the operation starts (9b717bf)
   * - ``u_lz_probe.c_hit`` to ``u_lz_probe.cost_total``
     - -50.07 (an earlier trial)
     - coverage count, run start and the 11-bit cost sum in one cycle
     - the byte's cost registered, then summed a stage later (89c1129)
   * - ``u_bist_control.bist_mode`` to the RAM wrappers' data registers
     - -40.12 (an earlier trial)
     - one select net from the west strip to 64 multiplexers in each wrapper
     - a local copy of the select in each wrapper (b7e8306, 89c1129)

Slack at placement, from ``build/flow/reports/place_slack.rpt``:

.. code-block:: text

   run  commit   wns max   tns max    worst slack min
   P01  914e1da  -91.65    -1113.81   -8.36
   P02  89c1129  -17.51      -87.40   -5.98
   P03  9b717bf  -11.55      -13.57   -8.51

The two worst paths left in P03 are the line analyzer's fit flags
(``u_line_analyzer.self_fit``, -11.55 ps, a 64-bit subtract and its range
check) and the LZ cost sum (-2.03 ps). Both are within the placement goal of
-33 ps, and the flow's repair after the clock tree is expected to take them.
The same allocator RTL read -89 ps in P01 and -7 ps in P02, so paths of 18 to
20 logic levels move by tens of picoseconds with placement alone. We keep such
paths short in the RTL rather than rely on the flow.

The threshold mix at P03 is 12.6% LVT, 82.5% RVT and 4.9% SLVT.
