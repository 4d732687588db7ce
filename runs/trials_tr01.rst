===========================================================
TR01: tree-stage trials and the RTL gates of release 2.1
===========================================================

Trials of release 2.1's tree stage (``flow/lp/cts.tcl``), each run alone on a
placement (``cts.tcl`` with ``-threads`` 3 or 4, so not bit for bit what
``make`` with eight threads gives), and judged before routing by:

- the standard-cell power of each class at the three loads, from
  ``flow/lp/power_estimate.tcl`` on the tree stage's database (typical corner,
  placement wire estimates) with the pin activities of release 2.0's sign-off
  runs (R04's clone), grouped by ``scripts/power_breakdown.py``;
- the always-running tree's buffer count and the worst setup slack at any
  gate's enable over the scenes (``reports/cts_trunk.rpt``,
  ``reports/cts_enables.rpt``: review findings P1 and P2);
- setup at SS after the stage's repair and the worst port register's offset
  from the mean clock arrival at SS (limit 30.3 ps).

On release 2.0's own tree-stage database the estimate reads 22.66, 8.16 and
3.18 mW against sign-off's 22.56, 8.10 and 3.16 on the final layout, and with
the clock pins' activity propagated from the gates instead of taken from the
run (``FLOW_POWER_PROPAGATE_CLOCKS``) 22.67, 8.12 and 3.18. On a netlist
synthesized from patched RTL most internal nets are renamed, so their
activity is propagated from the registers, and the estimate over-reads
combinational power at idle (0.28 to 0.31 mW against 0.06 on release 2.0's
netlist) and at quarter load: those trials' idle and quarter figures are
upper bounds. The trials were for choosing; sign-off's power check on the
final layout is the measure.

The trials
==========

Power in mW at full, quarter and idle load (estimate, cells only); buffers of
the always-running tree and behind the gates; setup at SS after the stage's
repair (flow timer); worst enable slack (ps, worst scene); worst port register
offset at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Netlist, tree settings
     - Full
     - Quarter
     - Idle
     - Trunk / gated buffers
     - Setup SS
     - Enable
     - Port reg.
   * - base
     - release 2.0 (its own tree stage)
     - 22.66
     - 8.16
     - 3.18
     - 128 / 2,013
     - -11.0
     - -11.0
     - +10.0
   * - t1
     - 2.0, leaves of at most 20 sinks
     - 21.86
     - 7.77
     - 2.95
     - 133 / 1,582
     - +4.2
     - +4.2
     - -19.2
   * - t2
     - 2.0, at most 32
     - 22.53
     - 8.09
     - 3.14
     - 130 / 1,979
     - -33.5
     - -33.5
     - -15.4
   * - t3
     - 2.0, at most 32, BUFx8 and BUFx12 only
     - 23.91
     - 8.29
     - 2.95
     - 89 / 1,926
     - -20.0
     - -20.0
     - -14.0
   * - t4
     - 2.0, at most 32, slew aim 50 ps
     - 22.40
     - 8.14
     - 3.30
     - 164 / 1,823
     - -17.5
     - -17.5
     - +20.4
   * - t5
     - 2.0, at most 12
     - 22.12
     - 7.93
     - 3.06
     - 166 / 2,040
     - +4.5
     - +4.5
     - +11.4
   * - t6
     - 2.0, at most 16
     - 22.37
     - 8.07
     - 3.16
     - 178 / 2,110
     - -36.6
     - -36.6
     - -17.2
   * - t7
     - 2.0, at most 20, BUFx2 added
     - 22.05
     - 7.89
     - 3.05
     - 158 / 2,047
     - -31.2
     - -31.2
     - -16.4
   * - t8
     - 2.0, at most 24
     - 22.45
     - 8.13
     - 3.21
     - 185 / 2,078
     - -28.4
     - -28.4
     - +25.0
   * - t9
     - patch 01 only, at most 20
     - 19.47
     - (7.39)
     - (3.35)
     - 126 / 2,000
     - -2.3
     - +2.2
     - +13.8
   * - t10
     - patch 01 only, 2.0's settings
     - 19.89
     - (7.58)
     - (3.46)
     - 197 / 1,924
     - +11.1
     - +11.1
     - +29.3
   * - t11
     - patches 01 and 02, at most 20
     - 18.81
     - (6.53)
     - (2.44)
     - 88 / 2,075
     - -15.8
     - -15.8
     - -11.4
   * - t12
     - patches 01 and 02, 2.0's settings
     - 18.95
     - (6.64)
     - (2.53)
     - 95 / 2,042
     - -7.6
     - -7.6
     - +17.8

Figures in brackets carry the over-read of combinational power described
above. In every trial the worst enable is a gate on the egress or ingress
order-entry side or an allocator entry gate, whose enables come from ports.

What the trials show
====================

The tree builder's leaves are set by its slew aim (37.5 ps at the
registers), not by the cluster size: release 2.0's limit of 64 sinks was
never reached (nine registers a leaf on average). A cluster limit changes the
whole tree, and the outcome is not monotonic: 12 and 20 sinks came out with
setup met and 0.5 to 0.8 mW less at full load, 16, 24 and 32 sinks left the
egress entry enables 17 to 37 ps short at SS. Changing the slew aim or the
cells made no gain.

The RTL gates (patches 01 and 02, record PT01) take far more: the tree behind
the gates falls from 6.8 to 4.8 mW at full load and the gated registers from
8.5 to 8.0 mW, and with the allocator's engine registers behind a gate the
ungated registers fall from 505 to 293 and the always-running tree from 128
to 95 buffers. With the patches, 20-sink leaves save only another 0.13 mW at
full load and leave the egress entry enable 8 ps further behind at the tree
stage than release 2.0's settings (review finding P1), so release 2.1 keeps
release 2.0's tree settings (t12), with the egress and ingress order-entry
gates split into clones of at most 64 registers as before.

Recovery after routing
======================

r1 is t1's tree routed (``flow/route.tcl``) and taken through release 2.1's
ECO stage with ``repair_timing -recover_power 100`` and a setup margin of
3 ps, estimated on the stage's own extraction: 4,644 cells resized (1,848 to a
smaller size, 2,624 to a higher threshold, 172 up), for 0.05 mW less
combinational power at full load, while the two hold repairs of that stage
added 1,504 and 1,513 hold buffers (0.08 mW more). Release 2.1's ECO stage
therefore repairs setup before hold, and hold once. Its estimate, against
release 2.0's ECO stage estimated the same way (22.84, 8.20 and 3.20 mW): 22.04,
7.78 and 2.91 mW; setup +2.1 ps at SS and hold +8.2 ps at FF by the flow's
timer.

The layout that make builds
===========================

``make lp-layout`` (eight threads, release 2.0's tree settings, the ECO stage
with recovery and a 3 ps setup margin) built the same tree as t12, and the
final DEF of md5 ``6d87fa02...``, which W09's clean checkout rebuilt. Before
the whole run, sign-off's power check on the three bench runs of that layout
(``signoff run ... --only power`` with each run's window) read 20.159, 6.816
and 2.256 mW of standard-cell power: the estimate of t12 had under-read full
load by 1.2 mW. By class, against release 2.0 (PB01):

.. code-block:: text

   class        cells 2.1   full 2.0 -> 2.1   quarter 2.0 -> 2.1   idle 2.0 -> 2.1   (mW)
   trunk               95   1.915 -> 1.446    1.915 -> 1.446       1.915 -> 1.446
   gated_tree       2,042   6.649 -> 6.386    1.782 -> 1.718       0.007 -> 0.008
   gate               404   0.403 -> 0.468    0.176 -> 0.194       0.078 -> 0.079
   reg_gated       15,860   8.488 -> 7.257    2.214 -> 1.884       0.010 -> 0.015
   reg_free           293   1.016 -> 0.598    1.004 -> 0.586       1.021 -> 0.592
   comb            39,091   2.762 -> 2.716    0.679 -> 0.669       0.094 -> 0.093
   hold            10,964   0.715 -> 0.699    0.166 -> 0.162       0.002 -> 0.002
   repair           4,745   0.492 -> 0.458    0.136 -> 0.125       0.028 -> 0.020
   wire                 -   0.123 -> 0.132    0.030 -> 0.032       0.002 -> 0.001
   total           73,557  22.563 -> 20.159   8.101 -> 6.816       3.157 -> 2.256

The estimate had put the tree behind the gates at 4.8 mW: the new gates'
outputs took activities propagated from enables that the run did not name,
far under what the gate-level run gives. The gain is in the registers (1.23 mW
gated, 0.42 mW ungated at every load) and in the always-running tree, which
lost 33 buffers with the allocator's engine registers behind their gate.
