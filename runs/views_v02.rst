==========================================
V02: the hand-off views of the H03 layout
==========================================

``make views`` wrote the hand-off views of run H03, the final layout of
commit 447e561. That commit marks the macros so that they no longer count in
the mean clock arrival that the port budgets refer to, reads the SDC again once
the wires are extracted, and has the ECO stage repair hold on the routed wires
with 8 ps in hand (1,515 buffers). H03 has 74,916 standard cells and the 26
macros, 19,508 um2, with setup at SS +14.2 ps and hold at FF +8.45 ps in the
flow's own timing. The views were built from commit 4ff8568, whose view
scripts are those of commit fe21312, which took in three of the four fixes
that V01 proposed. The stamps of the build match the checked-out
``flow/views.tcl``, ``scripts/abstract_lef.py`` and ``flow/eco.tcl``.

We read every file again as in V01. The abstract and the three Liberty views
are now fit for integration. The GDS still has no outline.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views``
     - Written by
   * - Layout
     - ``format_selector.gds``
     - the ECO stage's stream, copied by ``make views``
   * - Abstract
     - ``format_selector.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow session,
       then ``scripts/abstract_lef.py``
   * - Timing, ``func`` mode
     - ``format_selector_{slow,typical,fast}.lib``
     - ``write_timing_model``, one session a corner, header from the
       corner's libraries
   * - Netlist
     - ``format_selector.v``
     - ``write_verilog`` in the slow session
   * - Parasitics
     - ``format_selector_{slow,typical,fast}.spef``
     - ``extract_parasitics``, one session a corner
   * - Constraints
     - ``format_selector_{func,bist,shift}.sdc``
     - ``write_sdc -map_hpins`` in the slow session

The three sessions took 65, 38 and 48 s (4.1 GB at most).

What the views hold
===================

Abstract (SIZE 240.192 BY 123.12, CLASS BLOCK):

.. code-block:: text

   pins   south M5  532   ingress_data[511:0], ingress_tag, ingress_type, ingress_valid, ingress_ready
          north M5  196   desc_data[127:0], desc_valid, desc_ready, free_data[63:0], free_valid, free_ready
          west  M4   41   clk, rst_n, trst_n, tck, tms, tdi, tdo, scan_en, test_mode, scan_in[15:0], scan_out[15:0]
   supply VDD  M9 38 straps      VSS  M9 37 straps      no supply shape on another layer
   OBS    M1 to M6, M8, M9 and the six implant layers 100% of the die, one rectangle each
          M7 1,251 strips, 50.00% of the die, open on the 1,251 reserved tracks' windows and a 32 nm east strip
   abstract_lef: 1 M7 obstructions cut around the reserved tracks, 356 supply shapes off M9 dropped

Every signal pin is a 24 x 84 nm rectangle on its edge. We merged the M7
obstructions and compared what is left open with the windows of the reserved
tracks, 48 nm either side of each centre at 0.016 + 0.192 m um. The two agree
to the nanometre except for a 32 nm strip at the east edge (x = 240.160 to
240.192 um). That strip is the spacing of the next track on the same pitch,
at x = 240.208 um just outside the die, and no on-track M7 wire of the block
can reach it. On the raw abstract the same comparison finds every one of the
1,251 windows blocked.

Timing views (one cell ``format_selector`` each):

.. code-block:: text

   pins 769 (7 buses), timing groups 1,470, setup 584, hold 582
   header                                    SS 0.63 V, 100 C     TT 0.7 V, 25 C     FF 0.77 V, 0 C
   clk   clock tree path, rise at 0 ps slew:  SS 332.1 to 390.6 ps   TT 244.8 to 286.9   FF 194.2 to 229.7
   tck   clock tree path, rise at 0 ps slew:  SS 159.8 to 167.5 ps   TT 119.9 to 126.1   FF 97.1 to 102.3
   clk   minimum_period:                      SS 651.8 ps            TT 512.5            FF 447.8
   desc_valid clock to output (first entry):  SS 456.7 ps            TT 338.0            FF 269.3

Each header carries the corner's ``nom_voltage``, ``nom_temperature`` and
``voltage_map("VDD", ...)``.

Netlist, parasitics and constraints:

.. code-block:: text

   netlist   one module, 130,321 instances (74,916 cells, 26 macros, 55,379 taps, fillers and decaps), no supply pins
   SPEF      77,851 nets in each corner, with the same total capacitance on every net in the three files
   SDC       func and bist are the same file (2,352 lines); shift has clk at 5,000 ps, test_mode at 1,
             scan_en free and the scan ports at 2,000 ps; every mode has the driving cell, the 5% derates,
             the macros' 10% derate and the crossings' bounds
   SDC       port delays refer to u_ingress.gen_order_entry[1].wdata[24]$_DFF_P_/CLK (1,524),
             the TAP's to u_tap.data_shift[21]$_DFFE_PN0P_/CLK (6)
   GDS       top format_selector, unit 0.25 nm, 273 cells, pin labels on M4 (41), M5 (728), M7 and M9
             (VDD and VSS); the three macro masters are empty cells; extent 238.464 x 123.120 um

The three SPEF files differ in the split of a few nets into pieces, in the
last digits. The model writer again warns that it leaves out exceptions with
``-to``, which here are the crossings' clock-to-clock bounds and touch no
port path.

V01's faults, checked again
===========================

.. list-table::
   :header-rows: 1

   * - Fault in V01
     - V01
     - V02
     - State
   * - Abstract leaves M1 to M6 partly open
     - 62.9% to 89.6% of the die blocked
     - 100%
     - fixed
   * - Only the reserved M7 tracks open
     - 49.96% blocked, tracks open
     - 50.00% blocked, tracks open
     - fixed
   * - Supply pins off M9
     - M9 75, M7 356 shapes
     - M9 75
     - fixed
   * - SS view header
     - 0.70 V, 25 C
     - 0.63 V, 100 C
     - fixed
   * - FF view header
     - 0.70 V, 25 C
     - 0.77 V, 0 C
     - fixed
   * - GDS outline
     - extent 238.464 x 123.120 um
     - extent 238.464 x 123.120 um, no layer 235/0
     - open

The outline fix of V01 (the die's rectangle on the platform's ``DIEAREA``
layer, 235/0, written by ``scripts/stream_gds.py``) was not applied, because
that layer has not been through sign-off's DRC and LVS. The stream still drops
the DEF's die area (``No mapping for purpose 'OUTLINE'`` in its log), and the
GDS ends 1.728 um short of the abstract's width. An integrator must place the
GDS by the abstract's origin and size, not by the GDS extent.

Not checked
===========

- The abstract was read as text and by merging shapes. No top-level router
  has placed and routed the block from it.
- The timing views were compared with the block's own reports only, not timed
  at a top level against the flat netlist.
- The port registers' arrivals in the integration notes come from the routing
  stage's report, the last that the flow writes. The ECO stage then repairs
  hold (1,515 buffers, 186 cells resized) and writes no such report, so the
  offsets were not read on the final database.
- The macros have no layout in the kit, so the GDS holds three empty cells
  that integration must replace with the memories' own layouts.
