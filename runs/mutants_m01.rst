=====================================
M01: tests for the surviving mutants
=====================================

The mutants check of the whole run W02 passed at its default draw, but left
eight survivors: four of the 30 mutants drawn over all modules and four of the
20 drawn in control logic. We answered each of them. One now fails the bench
through a new BIST phase, six change nothing that the ports can show, and one
needs more than a thousand allocations in one class, which no short run
reaches. The RTL is unchanged (frozen at 9b717bf) and the draw is the default
one.

Survivors
=========

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Answer
   * - 3
     - all
     - ``ram_bist.sv:72``, ``write_now`` of lane 3's hash-table engine stuck at 1
     - equivalent
   * - 6
     - all
     - ``line_analyzer.sv:126``, ``self_pending`` of lane 6 inverted
     - equivalent
   * - 18
     - all
     - ``allocator.sv:102``, ``group_any[1]`` inverted in the find-first of
       ``first_group``
     - open, needs 1,025 allocations in one class
   * - 28
     - all
     - ``lane.sv:127``, ``word_first_q`` of lane 3 inverted in the set of
       ``occupied``
     - equivalent
   * - 96
     - control
     - ``allocator.sv:292``, ``~rst_q`` stuck at 1 in ``result_ready``
     - equivalent
   * - 99
     - control
     - ``ram_bist.sv:110``, bit 2 of ``element + 1`` inverted in lane 3's
       hash-table engine
     - caught by the test-mode BIST
   * - 101
     - control
     - ``lane_buffer_ram.sv:102``, ``~test_mode`` stuck at 1 in ``macro_read``
       of lane 0, buffer 0
     - equivalent
   * - 107
     - control
     - ``lz_probe.sv:97``, ``current_buffer`` stuck at 0 under the inversion in
       ``buffer_read_enable[0]`` of lane 3
     - equivalent

Test added
==========

Mutant 99 makes the element counter of one engine jump from element 0 to
element 5, so that engine runs up (w0) and up (r0) and then reports done.
With the macro models, whose only fault is a bit stuck at 1, that shorter
March still finds every fault the bench plants, and the other engines take
longer, so the status at done is the same.

The plan (section Test) says that in test mode every RAM wrapper holds its
macro's enables low and its read data register takes the write data register.
A BIST run in test mode therefore reads back the write register. In the
(r0, w1) element the register holds ones from the element's first write on,
so every engine that runs the whole March reads ones where it expects zeros
and must set its fail bit. The ``bist`` and ``bist_stuck`` runs now end with
this phase: core reset with ``test_mode`` high, BIST_RUN, the drain, the status
read until done (with the TAP reset in the middle, as before), and all 26 fail
bits required. A core reset with ``test_mode`` low then clears the status, and
in the ``bist`` run a page and a register read show that traffic resumes.

With mutant 99 applied by hand to a scratch copy of the RTL, both runs fail::

    BENCH FAIL test=bist cycle 20332: BIST fail bits 00000011111111111111011111111111, expected 00000011111111111111111111111111

Bit 11 is macro 11, the hash table of lane 3, whose engine ran only w0 and
r0 and so read back the zeros it had written.

Equivalent mutants
==================

Mutant 3 makes the hash-table engine of lane 3 issue a write in every cycle.
The wrapper takes the engine's write only while its BIST select is high, so
functional use is untouched. In BIST mode the extra writes fall in element 5,
where they write 0 to the word being read in the same cycle (the macro then
reads the old word, already 0), and outside the March, where they write 0
before element 0 writes 0 everywhere or after the last read. Stale contents
of the table never reach a result, because its validity bits are flip-flops
that a probe clears when it starts. In test mode the write register holds 0
at all those points in both designs.

Mutant 6 lets the first-word fit of lane 6's line analyzer load in every
cycle but the one after word 0 of a line, instead of only in that cycle. The
line base it is computed from changes only with word 0 of the next line, and
the fit is read only at word 7, at least seven cycles later. The lane clock
runs in the cycle of word 7, because the word's arrival enables it a cycle
ahead, so the mutant has loaded the same value by then, whatever the pacing of
the words.

Mutant 28 sets lane 3's ``occupied`` flag for a buffer on words 2 to 64 of a
segment instead of on word 1. The flag is thus set one cycle late and set
again while already set. It feeds only the lane's busy flag, which its word
input holds high in that cycle anyway, and ``lane_free``, which the ingress
reads only before a beat that starts one of the lane's segments. The next such
beat comes a whole page later. The clear from a finished probe cannot
meet the extra sets, because the ingress starts a segment only into a buffer
whose report has been filled, and that buffer's next probe starts after the
segment has landed.

Mutant 96 lets the allocator accept a selector result in the first cycle of a
core reset. The selector's result register and the allocator's sequencer are
reset at that same edge from their own copies of the core reset, so the
handshake leaves no trace in either. The data registers it loads (the
requested class and the descriptor fields) are loaded again by the next result
or configuration packet before anything reads them.

Mutant 101 lets lane 0's buffer 0 macro read while ``test_mode`` is high. In
test mode the output register takes the write data register and the read
pending flag is held low, and when ``test_mode`` falls the output register
loads only after a fresh read. The macro's read data is never used.

Mutant 107 reads word ``w + 1`` of buffer 0 as well while lane 3 probes buffer
1. The probe's next-word register takes buffer 0's data only three cycles
after a read of buffer 0 that it issued itself, and in those cycles no extra
read is issued: extra reads come at word starts, eight cycles apart, and never
in the cycle of a head read of buffer 0. The extra reads are reads that no
output uses.

Open survivor
=============

Mutant 18 changes the first group found when the lowest summary group (slots
0 to 1023 of a class) has no free slot, so it shows only from the 1,025th
allocation in one class of a region larger than 1,024 slots. A refill frees
the lowest slots first and a free can only return a slot that was allocated,
so there is no shorter way to empty that group. At one page every 512 cycles
this is about 525,000 cycles, some 22 s in the sign-off build of the bench and
several minutes on the netlists, against 11 s for all of today's runs. We left
it as a survivor. The bars allow four misses in each draw.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - W02
     - M01
   * - Caught, all modules (bar 26 of 30)
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - Caught, control logic (bar 14 of 20)
     - 16 of 20 (80.0%)
     - 17 of 20 (85.0%)
   * - ``bist`` run, cycles
     - 15,592
     - 24,041
   * - ``bist_stuck`` run, cycles
     - 14,219
     - 21,631
   * - All eleven runs, CPU time
     - 12.5 s
     - 11.8 s

M01 ran lock, design, bench, coverage and mutants on the bench of commit
1fbca4a, two jobs at a time, and all five passed. The mutants check took 1,103 s. Its survivors
are now 3, 6, 18 and 28 in the draw over all modules and 96, 101 and 107 in
control logic, and the check lists mutant 99 as caught by the ``bist_stuck``
run. The CPU times are the bench check's own, summed over its runs,
and differ mostly with the load on the machine.

From the M01 report::

    PASS  mutants      2 of 2 items passed, 1103 s
    "mutants_percent": 86.66666666666667,
    "control_mutants_percent": 85.0

Not checked
===========

- The sign-off netlist simulation was not run. We ran the ``bist`` run from
  two random starts and the ``bist_stuck`` run from all ones on W02's final
  netlist in a scratch build, and all three passed with the same fail bits as
  the RTL.
- The six equivalences rest on the reasoning above. The check's own proof did
  not decide them within its time limit.
