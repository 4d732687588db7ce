=====================================================================
RS01: the core reset mend, its benches and the layouts of 1.2 and 2.2
=====================================================================

Two faults of the frozen RTL were found in both current releases, 1.1 and
2.1. Each is legal input under the interface specification.

- A low ``rst_n`` seen by the synchronizer at one ``clk`` edge gave one cycle
  of ``core_rst``. The word bus stage (``half_valid``) and ``datapath_busy``
  reset from ``core_rst``, the ingress and the lanes one cycle later from
  their own ``rst_q``. The resets did not overlap, so the bus stage took a
  word that the ingress still drove from before the reset, and a lane just
  out of reset took it as a segment's first word. Depending on the pulse's
  place in the page, the ingress stalled for good, or later descriptors came
  with wrong costs or classes, or late.
- ``request_q`` in ``bist_control`` reset to 1, so that a BIST_RUN still
  loaded from before a core reset would start no run. A request that rose
  while the core was in reset gave no rising edge either, so BIST_RUN loaded
  while ``rst_n`` was low never ran, and the ports came up after the fill.

Mend
====

One patch, ``eco/reset/core_reset.patch``, applied after each release's own
patches:

- ``core_rst`` takes ``~rst_n_sync | ~rst_n_held``, where ``rst_n_held`` is
  a new register holding the synchronized reset one cycle later. A core reset
  now lasts at least two cycles, so at its last edge every register is in
  reset together, as at the end of a long reset. The fill after release takes
  one cycle more (262 cycles from the rise of ``rst_n`` to ready, against the
  stated bound of 270).
- Through a core reset, ``request_q`` takes ``request_q & request_sync``: it
  keeps the level that the reset met while the request stays high. A request
  made before the reset starts no run; one made during it is a rising edge
  after it, and waits for the fill like a request made during the fill.

Benches
=======

``tests/reset/reset_pulse_tb.sv`` and ``tests/reset/bist_request_reset_tb.sv``
were written from the interface specification; ``make mend-test`` runs them
at 8 and 4 lanes on each release's RTL, four-state, at the release's clock
period:

.. list-table::
   :header-rows: 1

   * - RTL
     - reset_pulse_tb, 8 / 4 lanes
     - bist_request_reset_tb, 8 / 4 lanes
     - Verdict
   * - release 1.1
     - 15 of 1,803 / 14 of 3,479 checks missed
     - 38 of 310 / 38 of 367 missed
     - fails, as it must
   * - release 2.1
     - 15 of 1,803 / 14 of 3,479 missed
     - 38 of 297 / 38 of 347 missed
     - fails, as it must
   * - release 1.2
     - PASS, 1,821 / 3,493 checks
     - PASS, 262 / 277
     - pass
   * - release 2.2
     - PASS, 1,821 / 3,493
     - PASS, 249 / 277
     - pass

On the faulty RTL, 7 of the 139 one-edge cases at 8 lanes fail (6 of 267 at
4 lanes): stalls after 8, 32 and 56 beats, ``ingress_ready`` never rising
after the fill, wrong costs (352 for 288; a ZERO page given as BDI 160) and a
latency of 1,003 cycles against 600. The three two-edge control pulses pass.
Every one of the ten BIST_RUN-in-reset cases fails (done 0 after 8,000
cycles, the ports up), while a BIST_RUN loaded during the fill runs and one
loaded before a reset starts no run, on both RTLs.

Known weaknesses of the benches: the one-edge fault shows in narrow windows
(one delay after a beat in about twenty), so a coarser sweep could pass the
faulty RTL; done is polled through the TAP about 960 cycles apart, so the run
length is checked coarsely; no stuck bit is injected (the BIST's own checks
do that on the netlist); frees during a reset, ``desc_ready`` stalls and scan
are not exercised.

The four-state reset check passes on both mended copies (451 checks, 0
errors).

Layouts in the working build
============================

Each release laid out anew at ``f1e54cc``'s content (``make r22-layout
THREADS=8``, ``make r12-layout THREADS=6``), beside the rebuilt layouts that
they replace, whose final DEFs had their recorded md5:

.. list-table::
   :header-rows: 1

   * - Figure (flow's ECO stage report)
     - 2.1
     - 2.2
     - 1.0 / 1.1
     - 1.2
   * - Final DEF md5
     - ``20958062...``
     - ``aea28abd...``
     - ``1183c42b...`` / ``3c784225...``
     - ``583efb5a...``
   * - Setup SS, ps
     - +2.40
     - +2.76
     - +14.20 (1.0)
     - +18.26
   * - Hold FF, ps
     - +8.16
     - +5.04
     - +8.45 (1.0)
     - +8.01
   * - Cells; SLVT share
     - 73,557; 10.08%
     - 73,702; 7.19%
     - 74,918; 6.64% (1.0)
     - 73,680; 7.04%
   * - Synthesized cells
     - 54,965
     - 55,734
     - \-
     - \-

Synthesis of release 2.2's RTL gave 769 more cells than release 2.1's (every
lane some 60 more), though the patch adds one register and two gates: the
mapping is not local to the change. Release 2.2's ``power_mw`` from sign-off's
power check alone on the working build was 37.226 mW against the target of
37.45 (``signoff run ... --only power``, 407 s).

Not run here: the whole sign-off runs, which are records W13 to W15.
Release 2.2's layout above is W13's; W13 led to a hold pad in its ECO stage,
and W15 signed off the padded layout.
