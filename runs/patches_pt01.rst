=====================================================
PT01: release 2.1's RTL patches, their proof and tests
=====================================================

Two patches in ``eco/lp/``, applied after release 1.1's patch (and the grade's,
of which there are none) to a copy of the frozen RTL in ``build/lp/rtl``. Each
adds clock gates through the clock gate wrapper, with the test enable on
``scan_en`` (review finding P4), in front of registers that the breakdown
(record PB01) shows clocked while they hold. Neither changes any register's
next value: where a new gate is closed, the register's own enable was false
too, so it held. So each is proved equal to release 2.0's RTL, and needs no
review as a function change.

Patch 01: held registers of the lanes
=====================================

``01_held_register_gates.patch``, in each of the eight lanes:

- LZ probe: each of the two entry-valid vectors (64 registers) was clocked by
  one gate whenever any entry was set, half the cycles at full load, while a
  set changes one bit (0.95 mW of held clock power in PB01). Each vector is now
  clocked in four groups of 16 entries, each by its own gate: a set clocks the
  group of its entry, a clear clocks all four. Six gates more a lane.
- Line analyzer: the two segment totals (11 registers each), stage 2's size,
  first and bank (9) and the line fit (9) sat under the lane gate with
  multiplexer enables, clocked in every full-load cycle and loaded in a few
  (0.34 + 0.11 + 0.12 mW held). Each group gets a gate on its own load
  condition: four gates a lane.

The enables are register outputs of the lane (``a_hashed``, ``a_parity``,
``a_hash``, ``s1_valid``, ``s1_line_end``, ``s2_valid``, ``s2_bank``) and the
existing clear term; the new gates stand beside the lane's existing second-level
gates (s1, base, value, vector), under the lane gate (review finding P2).

Patch 02: the allocator's engine
================================

``02_allocator_engine_gate.patch``: 212 of the allocator's ungated registers
(the free entry taken, the free checks, the class choice, the group and bit
search, the refill, the next count, the four free counts and their flags)
load only while an operation starts or runs, or in the cycle after reset. One
gate, ``u_engine_gate``, enabled by ``start_free | start_op | (engine_state !=
ENGINE_IDLE) | rst_q``, now clocks them; with the engine idle every one of them
held before. ``request_class``, which loads on a result's acceptance, moves to
an always block of its own on the ungated clock, so no enable of the new gate
depends on the egress handshake. Every term of the enable is a register of the
allocator; the gate hangs on the core clock, under no other gate.

The proof
=========

``make lp-patch-proof`` synthesizes release 2.1's RTL and proves the netlist
equal to release 2.0's RTL (the grade's description) from any power-up state,
every x of the reference free, ``scan_en`` held at 0, with the synthesis stages
as hints (``tools/equiv.sh``). With both patches: exit 0, equivalent, in about
5 minutes (4 threads).

``make lp-patch-proof-selftest`` runs the same proof on a faulty patch
(``tests/cases/patch_proof/vector_gate_without_clear.patch``: patch 01 with the
entry groups' gates losing the clear term, so a clear leaves the groups that no
set clocks as they were). It ended with exit 2: the search found no relation
between the registers in its 759 s share of the budget. The proof passes only
on exit 0, so the faulty patch is refused; the run did not produce a
counterexample.

A first form of patch 01 set the entry bit through a dynamic index into the
whole vector, from four always blocks, one for each group. The simulator and
the synthesis read it as meant and the proof passed, but sign-off's mutants
check, which reads the RTL through Yosys, failed the workload test on the
unmutated design (cycle 3555: LZ cost 1302 against 1304): four blocks each
writing the whole vector through a dynamic index are read as four drivers. The
form committed writes each group's constant slice from its own block, through
a mask of the entry that it sets.

Tests on the patched RTL
========================

``make function`` on release 2.1's configuration (sign-off's lock, design,
bench, coverage and mutants checks, ``-j 4``), on both patches as committed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 163 s
   PASS  bench        16 of 16 items passed, 188 s
   PASS  mutants      2 of 2 items passed, 365 s
   all: 90 % (at least 85), 27 of 30 caught; control: 80 % (at least 70), 16 of 20 caught

The locked bench is unchanged. The patched RTL gives a different mutant draw
from release 2.0's; its survivors are mutants 3, 6, 28, 96, 101, 108 and 109
(sign-off's numbering of this draw). 3, 6, 28, 96 and 101 are the lines that
survived in release 2.0's draw; 108 is release 2.0's survivor 107 (the probe's
buffer read enable) renumbered; 109 (``ram_bist.sv``, a lane buffer's BIST
``advance`` stuck at 1) is new to this draw. The equivalence jobs of the own
check ``make mutant-equiv`` are written for release 2.0's draw and were not
run on this one; the survivors stay open on the pending list.
