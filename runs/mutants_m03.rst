==================================================
M03: release 2.1's survivors, two of seven proved
==================================================

The mutants check of run W10 passed on release 2.1, but left seven survivors:
mutants 3, 6 and 28 of the draw over all modules and 96, 101, 108 and 109 of
the control draw. Release 2.1's RTL is the frozen RTL with the egress read
pointer ECO and the two power patches applied in that order. We read each
mutant in that RTL and found none that a port can show, so no test was added.
All seven were then put to the equivalence tool on the patched RTL. Mutants
101 and 109 are proved equivalent. The other five stay undecided, as their
release 2.0 counterparts did in M02. The RTL, the bench and ``design.json`` are
unchanged.

What the power patches change here
==================================

The power patches leave every mutated line as it was. The patches of M02's
survivors and of mutant 15, made again against release 2.1's RTL, come out
byte for byte the same, and mutant 108 is M02's 107 under its new number. Only
mutant 109's patch is new. Two parts of the power patches sit next to the
survivors and were read with them:

- In the line analyzer the fit, stage 2 and the size totals are now clocked
  only in the cycles in which they load. ``self_fit``, which mutant 6 changes,
  is still on the lane clock, and the fit that reads it loads exactly when it
  did.
- In the allocator ``request_class`` moved to a register of its own on the
  core clock, beside the engine registers that are now behind one gate. It
  still loads only on ``result_accept``, which mutant 96 changes.

Reading the seven
=================

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 3
     - ``ram_bist.sv:72``, ``write_now`` of lane 3's hash-table engine stuck
       at 1
     - The wrapper takes the engine's writes only while its BIST select is
       up, and the block keeps ``bist_mode`` up from the drain before a BIST
       to the next core reset. The extra writes are of 0: to address 0 before
       the start and after the last compare, and to the address being read in
       the final read-only element, where the word is already 0 and the macro
       returns the old word. Done and fail come out the same, also with a
       stuck bit, which the elements before already find. Pages need a core
       reset after a BIST, and that reset clears the valid vectors that guard
       the table.
   * - 6
     - ``line_analyzer.sv:126``, ``self_pending`` of lane 6 inverted as the
       load condition of ``self_fit``
     - ``self_fit`` now loads in every lane clock cycle but the one after a
       word at position 0. It takes the new line base one edge later, at the
       latest with the line's third word, and it is read only with the
       eighth.
   * - 28
     - ``lane.sv:127``, ``word_first_q`` of lane 3 inverted in the set of
       ``occupied``
     - ``occupied`` of the segment's buffer rises with its second word
       instead of its first, so ``lane_free`` stays high a few cycles longer.
       The ingress acts on lane 3's ``lane_free`` only when a beat opens one
       of its segments, and the next one is beat 24 of the next page. No
       probe clears that buffer while it is written.
   * - 96
     - ``allocator.sv:292``, ``~rst_q`` stuck at 1 in ``result_ready``
     - A result can be taken only in the first cycle of the allocator's
       reset, while the sequence still stands in its result state. The
       selector takes its reset from the same core reset in the same cycle,
       and there the reset wins over ``result_ready``. The allocator registers
       that load (the descriptor fields, ``out_low`` and ``request_class``)
       have no reset and are written again before any later push or
       allocation.
   * - 101
     - ``lane_buffer_ram.sv:102``, ``~test_mode`` stuck at 1 in
       ``macro_read`` of lane 0, buffer 0
     - In test mode the macro now reads, but the output register takes the
       write data register then. The macro's read data is taken only in the
       cycle after a read made with ``test_mode`` low.
   * - 108
     - ``lz_probe.sv:97``, ``current_buffer`` stuck at 0 under the inversion
       in ``buffer_read_enable[0]`` of lane 3
     - Buffer 0 also reads while buffer 1 is probed. The probe loads
       ``next_word`` from the buffer that ``fetch_buffer`` names, three
       cycles after its own read, so an extra word reaches buffer 0's output
       register only after that. The one read of buffer 0 that is taken while
       buffer 1 is probed is the head read in the last word, and no page read
       follows it in that segment.
   * - 109
     - ``ram_bist.sv:105``, ``advance`` of lane 7's buffer 0 engine stuck at
       1 as the condition of the update of ``running``
     - The only update under that condition is the clear on ``issue_last``,
       which already contains ``advance``, so the mutant is the same logic on
       any macro.

Equivalence jobs
================

Each mutant is a patch in ``tests/cases/mutants/``, with the parameter of M02
where one instance alone is mutated. M02's patches apply to release 2.1's
patched RTL with no fuzz, ``m108.patch`` is a link to M02's ``m107.patch``,
and ``m109.patch`` is new. ``tools/mutant_equiv.sh`` now takes the RTL folder
and the job list from the environment (``MUTANT_RTL`` and ``MUTANT_LIST``).
Unset, they give the RTL and the list of release 2.0 as before. On that list the script writes the same job files and result
lines as before, which we checked with the synthesis and proof commands
replaced by stubs. ``make mutant-equiv-lp`` takes release 2.1's patched RTL from ``make lp-rtl``
and runs ``tools/mutant_equiv_lp.txt``
four jobs at a time, one thread each, with 1,200 s a job.

Three settings are new against M02:

- ``test_mode`` is static, so a unit is put to the tool twice, with it held at
  0 and at 1. Together the two proofs cover every use in which it does not
  change.
- Mutant 109 is proved on its engine alone (``ram_bist`` with a page buffer's
  parameters), with free inputs, so the proof holds in the block.
- Mutant 3 is also tried on its lane with ``bist_mode`` held at 0 and at 1,
  and mutant 96 one way from power-up, where every start of the mutant must
  act as some start of the original.

The unmutated RTL against itself proved equal. Five jobs that must differ did:
mutant 15 (caught by the ``reset`` run) at ``tdo`` on the block, mutant 3 at
the engine's write enable on ``ram_bist``, mutant 101 at the macro's read
enable with ``test_mode`` at 1 and the macro as a box, and mutants 6 and 28 on
their units with free inputs, at ``segment_size`` and ``lane_free``. Those two
confirm that what masks them lies outside their units, in the order in which
the ingress sends words and the beats at which it reads ``lane_free``.

The table gives the last run of the whole list (L5). Before it, L1 ran the
list as first written, and L2 to L4 ran single jobs whose settings were then
changed or which were added.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Job
     - Result in L5
     - Earlier rounds
   * - none
     - block, macros as boxes
     - equivalent, 45 s
     - L1: the same, 31 s
   * - 15
     - block, macros as boxes
     - different at ``tdo``, 392 s
     - L1: the same, 183 s
   * - 3
     - block, hash tables' behaviour, unset registers chosen after the reset
     - undecided, no relation found, 1,093 s
     - L1: undecided, no relation found, 1,160 s
   * - 3
     - lane, hash table's behaviour, ``bist_mode`` at 0, unset registers
       chosen after the reset
     - undecided, no relation found, 1,004 s
     - L1 (without the choice of unset registers): undecided, 994 s. L2 (macro as a box):
       different at the table's read address pin in frame 2, 27 s. L3: undecided, 865 s
   * - 3
     - lane, hash table's behaviour, ``bist_mode`` at 1 and ``test_mode`` at
       0, unset registers chosen after the reset
     - undecided, no relation found, 988 s
     - L1: undecided, no relation found, 977 s
   * - 3
     - ``ram_bist`` with the hash table's parameters, free inputs (control)
     - different at ``bist_write_enable``, 6 s
     - L1: the same, 3 s
   * - 6
     - block, macros as boxes
     - undecided, no relation found, 954 s
     - L1: undecided, no relation found, 1,068 s
   * - 6
     - line analyzer, free inputs (control)
     - different at ``segment_size``, 13 s
     - L4: different at ``segment_size``, 12 s
   * - 28
     - block, macros as boxes
     - undecided, no relation found, 954 s
     - L1: undecided, no relation found, 1,065 s
   * - 28
     - lane, free inputs (control)
     - different at ``lane_free``, 7 s
     - L4: different at ``lane_free``, 7 s
   * - 96
     - block, macros as boxes, one way from power-up
     - undecided, no relation found, 952 s
     - L1: the same, 1,076 s
   * - 101
     - buffer wrapper, macro's behaviour, ``test_mode`` at 0
     - equivalent, 22 s
     - L1: the same, 17 s
   * - 101
     - buffer wrapper, macro's behaviour, ``test_mode`` at 1
     - equivalent, 44 s
     - L1: the same, 33 s
   * - 101
     - buffer wrapper, macro as a box, ``test_mode`` at 1 (control)
     - different at the macro's read enable, 4 s
     - L1: the same, 4 s
   * - 108
     - lane, buffers' behaviour, ``test_mode`` at 0, unset registers chosen
       after the reset
     - undecided, no relation found, 981 s
     - L1: the same, 1,047 s
   * - 108
     - lane, buffers' behaviour, ``test_mode`` at 1, unset registers chosen
       after the reset
     - undecided, no relation found, 1,048 s
     - L1 (without the choice of unset registers): the same, 1,046 s. L2: the same, 892 s
   * - 109
     - ``ram_bist`` with a page buffer's parameters, free inputs
     - equivalent, 8 s
     - L1: the same, 5 s

Times are the tool's alone, and they grew in L5 with the load of the machine.
Synthesis of a mutated copy took about half a minute for the block and less
for a unit. The tool's result lines are kept in the tool layer
(``tools/mutant_equiv_lp_runs.txt``).

The job of mutant 3 on its lane with ``bist_mode`` at 0 and the macro as a box
(L2) differs at the table macro's read address pin in frame 2, early in the
reset. We take this to be the mutant driving the macro while the wrapper's BIST
select still holds its power-up value. That is a change at a macro pin while
the table's contents are unset, not one at a port, and the job uses the
macro's behaviour since.

Commands
========

The whole list ran twice as ``make mutant-equiv-lp``, with ``BUILD`` set to a
scratch folder outside the checkout. L1 took 2,389 s and L5 2,596 s. Each
printed ``mutant_equiv: exit 1``, and the target then passed on the row of
``signoff/pending``. The single jobs of L2 to L4 ran by the command that the
target then used, with the job names added (L4 two jobs at a time). These
rounds ran with the patches in a folder of their own and the target's own
patched copy of the RTL; both were later replaced by the shared patches and
``make lp-rtl``'s copy, which hold the same bytes, and jobs ``rtl`` and 109
were run again that way (equivalent in 17 s and 2 s):

.. code-block:: sh

   make mutant-equiv-lp BUILD=$SCRATCH

   MUTANT_RTL=$SCRATCH/checks/mutant_equiv_lp/rtl MUTANT_LIST=tools/mutant_equiv_lp.txt \
       MUTANT_PATCHES=$PATCHES MUTANT_JOBS=4 EQUIV_THREADS=1 EQUIV_BUDGET=1200 \
       tools/mutant_equiv.sh $SCRATCH/checks/mutant_equiv_lp/jobs 3.idle 108.test1

Open survivors
==============

Mutants 3, 6, 28, 96 and 108 stay survivors. In their jobs the tool names
the registers that the mutant changes as the points that differ: the hash
table's write register and its gate (3), ``self_fit`` (6), ``occupied`` (28),
the allocator's data registers (96) and buffer 0's read enable register (108).
As in M02, a proof needs an invariant that ties the difference to a state,
such as "the table word that mutant 3 writes is already 0", and that is not a
relation between the registers of the two designs. A larger budget did not
help in M02, and the settings above did not either.

The sign-off figures of W10 stay as they were (90% of the draw over all
modules, 80% of the control draw), because the check does not take our proofs.
Mutants 101 and 109 are now known to be equivalent, so they are no gap in the
bench.

Not checked
===========

- The mutants check was not repeated, since the RTL and the bench are
  unchanged. Its survivors, numbers and changes are those of W10.
- No test was written, because none of the seven reaches a port by our
  reading. A mutant that we read wrongly would therefore still go unseen.
- Mutant 3 was not tried on its lane with ``bist_mode`` and ``test_mode`` both
  at 1, because the job with ``test_mode`` at 0 was already undecided.
- The scan chains exist only in the netlists, and the RTL ties ``scan_out`` to
  0. A capture cycle in a scan test could show most of these mutants, but no
  check on the RTL can see that, and none was tried.
- No job ran with more than one thread, or with more than 1,200 s.
