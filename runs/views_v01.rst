=================================
V01: the hand-off views, checked
=================================

``make views`` wrote the hand-off views of the final layout at commit 063ae2b
(the L03 layout, rebuilt with the same 73,435 cells, and the netlist that runs
B01 to B03 simulated). We read every file against what chip integration needs.
The netlist, SDC and SPEF are fit for it. The abstract, the three Liberty
views and the GDS each have a fault. The views were written again
after the hold ECO of run H01 (75,018 cells, 77,952 nets), and the same faults
were read there.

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
     - ``write_abstract_lef`` in the slow session, then ``scripts/abstract_lef.py``
   * - Timing, ``func`` mode
     - ``format_selector_{slow,typical,fast}.lib``
     - ``write_timing_model``, one session a corner
   * - Netlist
     - ``format_selector.v``
     - ``write_verilog`` in the slow session
   * - Parasitics
     - ``format_selector_{slow,typical,fast}.spef``
     - ``extract_parasitics``, one session a corner
   * - Constraints
     - ``format_selector_{func,bist,shift}.sdc``
     - ``write_sdc -map_hpins`` in the slow session

The three sessions took 42, 25 and 25 s (4.0 GB at most).

What the views hold
===================

Abstract (SIZE 240.192 BY 123.12, CLASS BLOCK):

.. code-block:: text

   pins   south M5  532   ingress_data[511:0], ingress_tag, ingress_type, ingress_valid, ingress_ready
          north M5  196   desc_data[127:0], desc_valid, desc_ready, free_data[63:0], free_valid, free_ready
          west  M4   41   clk, rst_n, trst_n, tck, tms, tdi, tdo, scan_en, test_mode, scan_in[15:0], scan_out[15:0]
   supply VDD  M9 38 straps, M7 178 strap ends      VSS  M9 37 straps, M7 178 strap ends
   OBS    M7 1,250 strips, 49.96% of the die, with the 1,251 reserved tracks open
          M1 to M6 62.9% to 89.6% of the die, M8 and M9 93.7%, six implant layers

Every signal pin is a 24 x 84 nm rectangle on the edge and layer that
``flow/pins.tcl`` gives it. Each reserved track is open 48 nm either side of
its centre (0.016 + 0.192 k um), which is the track's wire and its spacing.

Timing views (one cell ``format_selector`` each):

.. code-block:: text

   pins 769 (7 buses), timing groups 1,470, setup 584, hold 582
   clk   clock tree path, rise at 0 ps slew:  SS 332.7 to 390.3 ps   TT 244.0 to 287.8   FF 193.6 to 230.2
   clk   minimum_period:                      SS 653.2 ps            TT 515.1            FF 449.1
   desc_valid clock to output (first entry):  SS 455.0 ps            TT 336.6            FF 268.2
   every view: nom_voltage 0.70; nom_temperature 25.0; voltage_map("VDD", 0.70)

Netlist, parasitics and constraints:

.. code-block:: text

   netlist   one module, 129,365 instances (26 macros, 55,904 taps, fillers and decaps), no supply pins
   SPEF      76,369 nets in each corner; the three files differ only in the last digits of 260 values
   SDC       func and bist are the same file (2,352 lines); shift has clk at 5,000 ps, test_mode at 1,
             scan_en free and the scan ports at 2,000 ps; every mode has the driving cell, the 5% derates,
             the macros' 10% derate and the crossings' bounds
   GDS       top format_selector, unit 0.25 nm, pin shapes and labels on M4 (41), M5 (728), M7 and M9
             (VDD and VSS); the three macro masters are empty cells

The kit has one set of extraction rules, so the three SPEF files carry the
same parasitics and the corners differ in their cells alone. The model writer
warns that it leaves out exceptions with ``-to``. Here those are the
clock-to-clock bounds of the crossings, which touch no port path.

Faults
======

The abstract blocks only the grown shapes of each layer. On M5 37% of the die
is open and on M1 to M6 at least 10%, so a top-level router can cross the
block below M7, where only the reserved M7 tracks are the top level's.
``write_abstract_lef -bloat_occupied_layers``, which the stock flow uses for
its abstracts, blocks every layer in use over the whole die, and
``scripts/abstract_lef.py`` then cuts the reserved tracks free as before.

The supply pins carry the ends of the M7 straps, which run to the die's top
and bottom edges, as 32 nm squares on M7. A top level could take them as a
place to connect VDD and VSS. ``scripts/abstract_lef.py`` now drops every
supply shape off M9 and fails unless VDD and VSS stand on M9 alone. Given an
abstract whose VSS shapes were moved to M8, it failed as it should:

.. code-block:: text

   abstract_lef: supply pins must be VDD and VSS on M9 alone, found {'VDD': {'M9'}, 'VSS': set()}

The timing model writer puts 0.70 V and 25 C into the header of every view,
whatever the corner's libraries say. The SS view then claims the TT
conditions, and a top-level timer or power tool that checks conditions would
take it for the wrong corner. The delays themselves are the corner's (see
the clock-to-output figures above). ``flow/views.tcl`` now copies the
nominal voltage and temperature of the corner's first standard-cell library
into the view's header, and nothing else in the file changes.

The GDS has no outline: the stream reads the DEF without its die area, so the
top cell's bounding box ends at x = 238.464 um, where the last metal ends,
1.728 um short of the LEF's width. An integrator who places the GDS by its
extent would put it off the abstract. With ``produce_cell_outlines`` set and
the outline on the platform's ``DIEAREA`` layer (235/0), the stream writes the
die's rectangle in the top cell alone, and every other layer comes out shape
for shape the same.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (V01 views)
     - After (fixed copies, same layout)
   * - M1 to M6 blocked
     - 62.9% to 89.6% of the die
     - 100%
   * - M7 blocked
     - 49.96%, reserved tracks open
     - 50.00%, reserved tracks open
   * - Supply pin shapes
     - M9 75, M7 356
     - M9 75
   * - SS view header
     - 0.70 V, 25 C
     - 0.63 V, 100 C
   * - FF view header
     - 0.70 V, 25 C
     - 0.77 V, 0 C
   * - GDS extent
     - 238.464 x 123.120 um
     - 240.192 x 123.120 um
   * - Abstract size
     - 2.5 MB
     - 0.18 MB

The fixed copies of ``flow/views.tcl`` and ``scripts/abstract_lef.py`` ran on
the same database outside the repository and wrote the same netlist, SDC and
SPEF, and timing views that differ from the old ones only in their three
header lines. The stream fix ran on the same DEF. Neither fix is in the
committed flow yet, so the views of the next build still have these faults
until it is.

Not checked
===========

- The GDS with its outline has not been through sign-off's DRC and LVS.
- The abstract was read as text. No top-level router has yet placed and
  routed the block from it.
- The timing views were compared with the block's own reports only, not timed
  at a top level against the flat netlist.
- The macros have no layout in the kit, so the GDS holds three empty cells
  that integration must replace with the memories' own layouts.
