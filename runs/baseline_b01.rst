=============================================
B01: release 1.1's layout timed at 606 ps
=============================================

Before any work on the 1650 MHz grade, we timed release 1.1's routed layout
(its final DEF, commit 0a45f83's flow) against the grade's limits and
constraints. Sign-off ran its slack check on the grade's configuration with
the released build in place of the grade's::

   signoff run signoff/format_selector_1650.toml --only slack -D grade_build=build/eco \
       -j 4 --out build/signoff-baseline

The flow's own timer then sorted the failing endpoints by unit and by path
class (``make grade-gap``, ``flow/timing_gap.tcl``, on the same database and
parasitics at the slow corner).

Sign-off
========

.. code-block:: text

   FAIL  slack        67 of 69 items passed, 838 s
         fail setup/func/SS: -0.038989 ns (at least 0), desc_ready to u_egress.write_pointer[1]$_DFFE_PP_/D;
              299 of 34705 endpoints miss, by 4.239 ns in all
         fail setup/bist/SS: -0.038989 ns (at least 0), desc_ready to u_egress.write_pointer[1]$_DFFE_PP_/D;
              299 of 34705 endpoints miss, by 4.239 ns in all

.. list-table:: Worst slack, ps (sign-off)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, bist
     - -39.0
     - +48.8
     - +100.3
     - +20.3
     - +12.9
     - +6.9
   * - shift
     - +389.8
     - +465.5
     - not read
     - +20.3
     - +12.9
     - +6.9

Only setup at SS in ``func`` and ``bist`` fails. Shift at FF was not read from
the report for this record.

The gap by unit and class
=========================

Sign-off's endpoints (worst path each, setup at SS in ``func``; ``bist`` is
the same):

.. list-table::
   :header-rows: 1

   * - Unit or class
     - Endpoints
     - TNS, ps
     - WNS, ps
   * - lanes: line analyzer
     - 97
     - -1,087
     - -31.0
   * - lanes: hash table wrapper
     - 21
     - -223
     - -20.3
   * - lanes: LZ probe
     - 5
     - -39
     - -25.5
   * - allocator
     - 105
     - -1,895
     - -32.4
   * - config registers
     - 26
     - -343
     - -31.9
   * - egress
     - 11
     - -316
     - -39.0
   * - ingress
     - 31
     - -294
     - -31.9
   * - selector
     - 3
     - -41
     - -22.5
   * - register to register
     - 255
     - -3,579
     - -32.4
   * - port to register
     - 17
     - -266
     - -39.0
   * - port to clock gate enable
     - 23
     - -344
     - -35.0
   * - register to clock gate enable
     - 3
     - -25
     - -11.8
   * - macro to register
     - 1
     - -26
     - -25.5

The flow's timer is about 7 ps more pessimistic at this corner (WNS -45.7 ps,
598 endpoints, TNS -8,697 ps in ``func``; ``bist`` the same) and also counts 59
register-to-port endpoints down to -31.4 ps, which sign-off passes.

The gap is spread thinly over every unit, at most 39 ps, 6.4% of the period.
Three quarters of it lies on register-to-register paths that synthesis at
666 ps left in regular-threshold cells. The steepest paths enter the block:
``desc_ready`` reaches the egress pointers and the egress clock gates' enables
within the same cycle, behind a 333 ps budget outside.

The hash-table loop (review finding G3)
=======================================

The worst read of a hash table into the match register
(``u_lz_probe.c_hit``) in lane 1, flow timer, SS, ps:

.. code-block:: text

   macro clock pin             398.8   (capture register's clock 331.1, CRPR +37.8)
   macro read access           239.8
   logic, 8 cells              308.9   AO32, INV, AO32, OR4, OR5, OR4, OA33, INV; regular and SLVT
   setup                        34.1
   slack                       -26.8

With equal clocks the loop has 606 - 20 - 34 - 240 = 312 ps behind the macro,
which matches the review's estimate of about 325 ps net. The logic takes 309
ps of it, eight cells deep. The macro's clock, which comes through its clock
gate at the end of the tree, arrives 68 ps after the capture register's (30 ps
after CRPR), and that is the loop's deficit. Thresholds and sizing have room
here, since most of the path is regular-threshold.

Decision
========

Close by implementation: synthesis at 606 ps, the released floorplan, pins and
macro plan, placement, tree, routing and ECO stage, with SLVT and sizing. No
path here asks for an RTL change. The ``desc_ready`` paths into clock gate
enables are the ones to watch, because the gates' clock pins arrive early and
no cell choice on the data side moves that.
