========================================
H01 to H03: hold at the fast corner
========================================

Sign-off read only 1.4 ps of hold slack at FF on the L03 layout, in every
mode, where the flow's own report after routing read 4.5 ps. We want at least
5 ps at FF in every mode.

H01: the worst hold paths of L03
================================

The L03 layout was rebuilt at commit 063ae2b and timed by
``signoff run --only slack``. The five worst hold paths at FF are the same in
``func``, ``bist`` and ``shift``; the next ones are the TAP's synchronizers at
+21 ps.

.. code-block:: text

   slack   start              end
   +1.4    scan_in[14]        gen_lane[0].u_lane.u_hash_table.write_data_q[45]/SI
   +1.5    free_data[25]      u_allocator.gen_free_entry[1].fields[24]/D
   +4.0    free_data[25]      u_allocator.gen_free_entry[3].fields[24]/D
   +4.0    ingress_data[122]  u_ingress.gen_order_entry[2].wdata[58]/D
   +4.7    ingress_data[122]  u_ingress.gen_order_entry[3].wdata[58]/D

Every one is a port register. An input's minimum delay is 0 from the mean
clock arrival, and these registers sit behind two or three clock gates, so
they are clocked up to 27 ps after the mean. The shortest path inside the
block (a scan hop between neighbours, QN to SI) read +4.5 ps in the flow.

H02: hold repaired again on the routed wires
============================================

A first fix repaired hold once more in the ECO stage, on the extracted wires,
with 10 ps in hand. The flow then read +10.1 ps at FF, and sign-off +4.6 ps,
again at a port register (``ingress_data[70]`` to
``u_ingress.gen_order_entry[2].wdata[6]``), with 1,583 buffers added. The
flow read that same path at +11.2 ps.

The difference is the reference register of the port budgets. Both the flow
and sign-off read the same SDC, which counts the port delays from the register
nearest to the mean clock arrival. In the flow that register was a macro's
read clock pin (``gen_lane[7].u_lane.u_buffer_1.u_macro/rclk``, 202.5 ps at
FF), because the platform's macro views lack the macro attribute and the
flow's timer counted the macros among the tree's registers. Sign-off leaves
the macros out and took a register at 195.6 ps. Every port hold path
therefore read up to 7 ps better in the flow than at sign-off. The flow also
read the SDC before the wires were extracted, so the choice rested on
estimated clock wires.

H03: the reference fixed at its cause
=====================================

Commit 447e561 gives the flow run-time copies of the macro views with the
macro attribute, reads the SDC again once wires are extracted, and keeps the
ECO stage's hold repair with 8 ps in hand. With the copies alone, the flow
read the H02 path at +4.9 ps against sign-off's +4.6 ps. The layout was
rebuilt from the floorplan.
The whole sign-off run W02 timed this layout at commit c189f37:

.. code-block:: text

   hold   func, bist, shift:  SS +21.4 ps, TT +14.8, FF +6.8
   setup  func, bist:         SS +21.4 ps, TT +111.7, FF +160.4
   setup  shift:              SS +449.9 ps, TT +525.6, FF +565.0
   worst hold at FF:  +6.8  ingress_tag[3] to u_ingress.gen_order_entry[1].tag[3]/D
                      +7.4  ingress_tag[3] to u_ingress.gen_order_entry[3].tag[3]/D
                      +8.6  ingress_tag[3] to u_ingress.page_tag[3]/D
                      +8.8  desc_ready    to u_egress.buffer_count[1]/D

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Hold at FF, sign-off
     - Setup at SS, sign-off
     - Cells
   * - H01
     - L03, commit 063ae2b
     - +1.4 ps
     - +18.7 ps
     - 73,435
   * - H02
     - H01 with the ECO's hold repair, 10 ps in hand (not committed)
     - +4.6 ps
     - +18.5 ps
     - 75,018
   * - H03
     - commit 447e561, run W02
     - +6.8 ps
     - +21.4 ps
     - 74,916
   * - H05
     - commit 3506318, run W03 (H03 with the ECO's slew repair)
     - +6.4 ps
     - +19.3 ps
     - 74,918

Port registers are still the worst class, now with the flow and sign-off in
agreement to about 0.3 ps. Setup did not pay for the hold margin. On the
final layout (H05) hold at FF is 6.4 ps in every mode, against our 5 ps; the
worst path is ``ingress_tag[3]`` to ``u_ingress.gen_order_entry[1].tag[3]``.
