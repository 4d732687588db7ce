========================================================
W09: release 2.1's first whole sign-off run (electrical)
========================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 THREADS=8`` from a clean
clone of commit ``062d2ab``, started at 00:01 UTC. It built release 2.0's
layout as the frozen start (final DEF md5 ``b5a54220...``, W06's) and release
2.1's layout (final DEF md5 ``6d87fa02...``, the same as the working build
whose power TR01 reports), then ran sign-off on release 2.1's configuration.

.. code-block:: text

   SIGNOFF FAIL format_selector_1650_lp (not signed off): 27 passed; failed: electrical;
   not applicable: lock, antenna, rebuilt, levels, faults, record
   FAIL  electrical   16 of 19 items passed, 445 s
         fail slew/func/SS: 30 pins over; worst rebuffer1538/A 0.3833 ns (at most 0.32), rebuffer1594/A 0.3833 ns (at most 0.32)
         (the same in bist and shift; TT worst 0.2493 ns, FF 0.1824 ns)
   figures: power_mw=37.298 period_ns=0.606 setup_slack_ns=0.00553 hold_slack_ns=0.007031

Every other check passed, among them slack (setup +5.5 ps at SS, hold +7.0 ps
at FF), clocks (port registers within 25.5 of 30.3 ps at SS), power, ir (VDD
1.47%, VSS 1.31%), drc, lvs, frozen (0 changes to ports, pins, pin order and
outline against release 2.0), equiv, rtl, mutants and goals, ``power_mw``
37.298 of at most 37.45 among them. The make was stopped after the sign-off
step, before its own checks and power reports, to free the machine for the run
with the repair; its figures were not committed.

The cause
=========

The 30 pins lie on the tree of inverters that carries ``test_mode`` from its
port to the RAM wrappers: placement's repair built it of ``INVx1`` and
``INVx2`` cells (``rebuffer*``), the last of which drive 9 to 19 loads. Under
the modes' case analysis these nets are constant and carry no slew in the
flow's timer, so the ECO stage repairs slews with the case analysis lifted
(``repair_slews``, after record W02). In release 2.1's ECO stage, whose session
holds the func and shift modes at once, that repair found one violation and
left these 30. A session with the slow corner alone, on the same routed
database and the stage's own extraction, with the case analysis lifted, shows
them: ``rebuffer1538/A`` at 399 ps against sign-off's 383 ps, and 30 pins over
the 320 ps limit. Release 2.0's layout built a stronger tree by chance, so its
ECO stage never met the gap.

The repair
==========

Commit ``87edabc``: release 2.1's ECO stage (``flow/lp/eco.tcl``) walks the
buffers and inverters from the ``test_mode`` port and gives each one below x4
the x4 cell of its threshold, before the slew repair; those cells may move when
the placement is legalized, every other cell stays locked. On the same routed
layout it upsized 168 cells; the slow-corner session with the case analysis
lifted then reads 169 ps at ``rebuffer1538/A`` and no pin over the limit, with
setup +2.4 ps at SS and hold +8.2 ps at FF by the flow's timer. A first form
that also took the ``scan_en`` tree upsized 665 cells and stopped in the
legalization check, because the upsized cells were locked with the rest; only
the ``test_mode`` tree had pins over the limit. The run with the repair is W10.

DRC seeds 11 and 12 (``signoff run ... --only drc --seed N -j 2``) ran on this
layout's GDS in the working build beside W09: both passed (3 of 3 items, 0
judged markers). Since the repair changed the layout, they are not counted for
release 2.1 (record D04).
