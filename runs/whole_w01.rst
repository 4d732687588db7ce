=====================================
W01: first whole sign-off run, routed
=====================================

The first whole ``signoff run`` on the routed block, commit d212589, with
``-j 6``. It took about 80 minutes, most of it in the exception audit of the
clocks check (about 30 minutes) and in DRC.

.. code-block:: text

   PASS  placement    4 of 4      PASS  slack        69 of 69
   PASS  size         2 of 2      PASS  bench        15 of 15
   PASS  design      14 of 14     PASS  rtl           6 of 6
   PASS  structure    7 of 7      PASS  routing       6 of 6
   PASS  grid         7 of 7      FAIL  lvs           0 of 3
   PASS  crossings   12 of 12     PASS  macros       15 of 15
   PASS  equiv        6 of 6      PASS  power         4 of 4
   PASS  coverage     3 of 3      PASS  gatesim      22 of 22
   PASS  parasitics   3 of 3      FAIL  ir            0 of 2
   PASS  electrical  19 of 19     PASS  clocks       24 of 24
   PASS  corners     14 of 14     PASS  mutants       2 of 2
   PASS  sdc         33 of 33     PASS  constrained  26 of 26
   PASS  exceptions   3 of 3

Timing met in every mode at every corner: setup +25.0 ps at SS, hold +5.1 ps
at FF. The layout holds 72,383 cells at 68.5% utilization, 5.77% of them SLVT.

LVS
===

.. code-block:: text

   fail gds/wires: 3946168 wires, vias or pins of the database are missing from the GDS
   fail gds/cells: 241038 cells differ between the GDS and the database

The stream read the DEF in nanometres and then merged the cells' GDS, whose
database unit is a quarter nanometre, so every shape of the DEF came out at a
quarter of its size (a bounding box of 60.5 x 30.8 um for a 240.2 x 123.1 um
die). The stream now reads the DEF in the cells' unit. Checked again on the
same layout, the GDS matched the database, and one item was left:

.. code-block:: text

   fail wells: 78 n-wells reach no tap (fill every row): 122.391,109.35 um, ...

The rows of the 10 um channel between the two bitmap macros had taps at both
ends but no fill in the 3 um pin bands, whose partial placement blockages the
filler respects. The middle of each row was an n-well island. The routing stage
now removes those blockages before fill.

IR drop
=======

.. code-block:: text

   fail drop/VDD: 3.3873 % (at most 2.4), 23.7 mV at clkbuf_0_gen_lane_1__u_lane_u_hash_table__015_ (41.04, 112.59)
   fail drop/VSS: 3.1029 % (at most 2.4), 21.7 mV at clkbuf_0_gen_lane_1__u_lane_u_hash_table__015_ (41.04, 112.32)

The die is 123.1 um tall, so only the bump rows at 25 and 75 um lie on it, and
the north band is up to 48 um from the nearest bump. The drop by 20 um bins
rises from 3 to 9 mV in the south band to 16 to 24 mV in the north band.
Power in that run was 32.2 mW over the whole workload run. The grid above M6
carries the current north and is the part to strengthen.
