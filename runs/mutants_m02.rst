=====================================================
M02: the find-first mutant caught, equivalence tried
=====================================================

M01 left seven survivors in the default draw of the mutants check. We added a
bench run that fills the lowest group of one class, and it catches mutant 18.
The other six were put to the equivalence tool from reset. None of them was
decided, so they stay survivors, argued equivalent as in M01 but not proved.
The RTL is unchanged (frozen at 9b717bf) and the draw is the default one.

Long allocation run
===================

The allocator searches a class's 128-bit summary in eight groups of 16 words,
1,024 slots each. Mutant 18 inverts ``group_any[1]`` in the search for the
first group, so it matters only while group 0 has no free slot. After a reset
or a region write every slot below the size is free, and a free can return only
a slot that was allocated, so group 0 empties only after 1,024 allocations in
the class. Frees cannot shorten that.

The new run ``+test=long_allocation`` writes REGION0 (region 0x0A5A, size 0,
that is 8192 slots) and then sends 1,032 class-0 pages, 128 at a time and then
8. Every descriptor is held to the bench's model of the specification, as in
the other runs, and its slot must equal the allocation count. FREE0 must then
read 7,160. Two frees follow (slots 1030 and 1000, with noise in the ignored
bits of ``free_data``), and the next three pages must get slots 1000, 1030 and
1032, so the search goes back to the lowest group once it has a free slot.

With mutant 18 applied by hand to a copy of the RTL (the patch
``tests/cases/mutants/m018.patch``), the run fails at the 1,025th allocation
and passes on the unchanged RTL::

    BENCH FAIL test=long_allocation cycle 530195: page (bench request 65602), taken in cycle 529646:
    got page tag 72a9 BDI cost 288 class 0 slot 2048 region 2650 value 0000000000000000,
    expected page tag 72a9 BDI cost 288 class 0 slot 1024 region 2650 value 0000000000000000

The run takes 535,959 cycles, so its wall time is set by the page interval
(1,035 pages at 512 cycles) and by the load on the machine:

.. list-table::
   :header-rows: 1

   * - Where
     - Wall time
   * - Bench built as the bench check builds it, two runs side by side
     - 17.9 s
   * - Bench check (all twelve runs: 33.1 s together)
     - 19.9 s
   * - Mutants check, the control runs (the check's own netlist, four jobs)
     - 22.2 s and 22.7 s
   * - The same scratch build with four proofs running beside it
     - 28.2 s

The budget is 40 s a run. The eleven older runs take 13.2 s together in the
bench check.

Mutants check
=============

We ran the mutants check alone, four jobs at a time, from a clone of the
repository at commit 82cdfad with the bench changes of this record. It
passed in 627 s.

The check numbers the draw over all modules from 0 to 29 and the control draw
from 90. A mutant that the check's own proof replaces, or that a rule sets
aside, keeps its number and the draw goes on, so the control numbers run to
111. Mutant 108 is proved equivalent by the check, and 109 is set aside
because it changes only a RAM's idle pins or unused reads. Since the RTL is
unchanged, the numbers and changes are those of M01, and ``mutants/mutants.csv`` in the
check's folder lists them.

.. list-table::
   :header-rows: 1

   * - Figure
     - M01
     - M02
   * - Caught, all modules (bar 26 of 30)
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - Caught, control logic (bar 14 of 20)
     - 17 of 20 (85.0%)
     - 17 of 20 (85.0%)
   * - Survivors, all modules
     - 3, 6, 18, 28
     - 3, 6, 28
   * - Survivors, control logic
     - 96, 101, 107
     - 96, 101, 107
   * - Mutants check, wall time
     - 1,103 s (two jobs)
     - 627 s (four jobs)

From the M02 report::

    PASS  mutants      2 of 2 items passed, 627 s
    "mutants_percent": 90.0,
    "control_mutants_percent": 85.0

    18,all,caught,test=long_allocation,"rtl/allocator.sv:102: u_allocator.group_any[1] inverted ..."

The design and bench checks also passed on the same clone (14 of 14 and 16 of
16 items).

Equivalence of the six survivors
================================

Each mutant is a patch in ``tests/cases/mutants/`` on a copy of the RTL. A
mutant of one instance gets a parameter that only that instance sets, so every
instance keeps its name. ``tools/mutant_equiv.sh`` synthesizes the copy with
the block's synthesis script and proves it against the reference of the
unchanged RTL, with the jobs listed in ``tools/mutant_equiv.txt``.

The proofs are sequential from reset. Both designs start with ``rst_n`` and
``trst_n`` low for 16 cycles, which is enough for every copy of the core reset
(all 3,779 reset registers are set from 12 cycles on). ``scan_en`` is held at
0, ``test_mode`` and every other input are free, both clocks count, and the
registers are matched freely with the synthesis stages as hints. No other
constraint is given, so the claim rests only on the reset values and on the
tool's own induction over the registers of both designs. The setup was seen to
work both ways: the unmutated RTL, synthesized the same way, is proved equal in
56 s, and mutant 15 (a TAP next-state constant, caught by the ``reset`` run) is
found different at ``tdo`` in 249 s.

The tool compares macros at their pins. Mutants 3, 101 and 107 change those
pins on purpose (writes of 0 while the engine is idle, reads in test mode,
extra reads), so with the macros as boxes they are different by definition.
The first job on mutant 101 showed exactly that, at the read enable of lane 0's
buffer 0. For these three the macro is replaced in both designs by its
behaviour, a plain 1R1W register file (the bench's model without the stuck
bit). Its memory has no reset, so the original's unset registers are taken as
whatever values serve after the reset. This is a one-way claim, which is what
an unreset memory allows. Mutant 96 got the same setting, because the only
registers it changes are loaded during the reset and have no reset of their
own. Mutants 101 and 107 were also tried on their units (the buffer wrapper,
the lane) with free inputs, which would hold in the block too.

We ran the jobs in five rounds, each job on one thread.

- P0 tried the setup alone, on the unmutated RTL and on mutant 18.
- P1 put every mutant to the block with the macros as boxes, 900 s each.
- P2 gave 1,200 s each to mutants 28 and 96 on the block again (96 with the
  unset registers chosen after the reset), to 3 on the block with the hash
  tables' behaviour, and to 101 and 107 on their units with the buffers'
  behaviour.
- P3 tried mutants 3, 6, 28, 101 and 107 with the unset registers chosen
  after the reset, 1,200 s each.
- P4 ran the whole list in ``tools/mutant_equiv.txt``, four jobs at a time and
  900 s each. It took 1,728 s and ended with exit 1, as it must while any
  mutant stays undecided.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Job in the list (P4)
     - Result in P4
     - Earlier rounds
   * - 15
     - block, macros as boxes
     - different at ``tdo``, 320 s
     - P1: the same, 249 s
   * - 3
     - block, hash tables' behaviour, unset registers chosen after the reset
     - undecided, wall budget used, 901 s
     - P1 (boxes), P2, P3: undecided
   * - 6
     - block, macros as boxes
     - undecided, no relation found, 808 s
     - P1, P3: undecided
   * - 28
     - block, macros as boxes
     - undecided, no relation found, 822 s
     - P1, P2, P3: undecided
   * - 96
     - block, macros as boxes, unset registers chosen after the reset
     - undecided, no relation found, 816 s
     - P1, P2: undecided
   * - 101
     - buffer wrapper, macro's behaviour, unset registers chosen after the
       reset
     - undecided, no relation found, 854 s
     - P1 (boxes): different at the macro's read enable; P2, P3: undecided
   * - 107
     - lane, buffers' behaviour, unset registers chosen after the reset
     - undecided, no relation found, 820 s
     - P1 (boxes), P2, P3: undecided

The times include the synthesis of the mutated copy, about half a minute. The
tool's verdict lines for each job are kept in the tool layer
(``tools/mutant_equiv_runs.txt``).

The cause is the same in all six. The mutated register does differ from the
original for some cycles, and later logic masks the difference. ``occupied``
is set one cycle late (28), ``self_fit`` loads at other times (6), the data
registers of the descriptor take a result during reset (96), the hash table's
write register and words take extra writes of 0 (3), and the macro's read
data or the wrapper's read address register take extra values that a later
read overwrites (101, 107). The tool names exactly these registers as
the points that differ, and it looks for a relation between the registers of
the two designs. What would prove these mutants is an invariant that ties the
difference to a state, such as "buffer 0's read data register is the
original's whenever its read-pending flag is set". That is not a relation
between registers, and a larger budget did not change the outcome.

The P0 job on mutant 18 (resets held 8 cycles) stayed undecided after 592 s,
because a difference needs 1,024 allocations and no bounded search reaches
that far.

Open survivors
==============

Mutants 3, 6, 28, 96, 101 and 107 stay survivors. We read M01's reasoning for
each again against the RTL and found no input that makes a port differ, so no
test can catch them, and the equivalence tool could not decide them. They are
weaknesses of the draw, not of the bench. The bars allow four misses in each
draw, and there are three in each.

Not checked
===========

- The gate-level simulation check was not run with the new run. It repeats
  every run on both netlists from four starts. At the 2 us of simulated time a
  second seen on the netlists in W03, the new run's 357 us would take about
  three minutes a start, some 24 minutes of processor time in a whole sign-off
  run, and we did not find out whether that fits the check's time limit.
- The coverage check was not run.
- No proof was tried with more than one thread per job.
- The mutants check ran on commit 82cdfad. Later commits (the functional ECO
  of release 1.1) leave the RTL and the bench unchanged, and the check was not
  repeated on them.
