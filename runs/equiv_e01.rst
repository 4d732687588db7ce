=============================================
E01 to E19: equivalence of netlists and RTL
=============================================

The routed netlist is to be proved equal to the RTL with the equivalence tool
(``tools/equiv.sh``), in functional mode with scan_en held low and the scan
outputs taken off both sides. Runs E01 to E06 stayed undecided. From E11 on,
every job with the fix below decides, and the latest routed netlist is
proved in 22 s (E18, commit 5e3598d). Sign-off's own equiv check
(final netlist against the synthesized one) and rtl check (final netlist
against the RTL, by proof and random cycles) both passed in run W01 on the
same netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Job
     - Result
   * - E01
     - routed (W01)
     - registers free, mode replace, synthesis hints, both clocks
     - undecided after about 13 minutes: no relation between registers; the
       tool asks for the resets to be named
   * - E02
     - routed
     - E01 with registers paired and either polarity
     - refused: either polarity needs plain controls
   * - E03
     - routed
     - registers paired, plain controls
     - undecided: a register has no partner (the egress data registers)
   * - E04
     - routed
     - E01 with both resets named, held 8 cycles
     - undecided after 33 minutes, budget used: no relation found; the tool
       points at registers that no reset sets
   * - E05
     - routed
     - E04 with unset registers chosen after reset
     - undecided after 33 minutes, budget used: no relation found
   * - E06
     - synthesized, no layout
     - E05
     - undecided after 39 minutes, budget used: 12,721 registers of the
       reference stayed unknown
   * - E07
     - synthesized (93cc248a)
     - registers paired by name, same polarity, no hints, scan_en and
       test_mode held
     - undecided in 82 s: 32,870 of 33,036 stores without a partner; the
       bitmap wrappers' write register is named as a possible complement
   * - E08
     - synthesized
     - E07 with either polarity and plain controls
     - undecided in 103 s, the same as E07
   * - E09
     - synthesized
     - E06 without resets (any power-up state)
     - undecided in 455 s: the 128 points that differ are the data inputs of
       ``u_egress.head_data``, each resting on an x of the reference; the
       hints ran out of budget
   * - E10
     - egress unit, synthesized alone with the block's script and a
       single clock constraint
     - registers free, hints, x of the reference taken as any value
     - equivalent in 2 s
   * - E11
     - synthesized
     - E09 with the x of the reference taken as any value
     - equivalent in 19 s, 4,715 compare points, 16,518 stores a side
   * - E12
     - routed (views 44e2f5b0)
     - E11
     - equivalent in 27 s
   * - E13
     - routed (44e2f5b0)
     - E12 with only scan_en held (test_mode compared)
     - equivalent in 26 s
   * - E14
     - routed (44e2f5b0)
     - E05's settings with the x of the reference taken as any value
     - equivalent in 23 s
   * - E15
     - routed (44e2f5b0)
     - E13 without hints, 300 s budget
     - undecided, budget used: no relation found
   * - E16
     - routed, one AND2 in a BIST engine of lane 1 turned into OR2
     - E13
     - undecided, budget used (768 s): no relation found
   * - E17
     - routed, the output buffer of desc_data[5] turned into an inverter
     - E13
     - undecided, budget used (764 s): no relation found
   * - E18
     - routed (views 7774ab04, rebuilt after E12)
     - ``tools/equiv.sh`` at 5e3598d, which runs E13's job
     - equivalent in 22 s, peak memory 1.6 GB, 4 threads
   * - E19
     - E18's netlist with desc_data[5] inverted as in E17
     - ``tools/equiv.sh`` at 5e3598d, 300 s budget
     - undecided in 286 s, exit 2, so the script fails

The tool's own lines for E07 to E19 are kept with the tool layer.

Cause
=====

The reference holds an x. The egress queue has three entries and a two-bit
read pointer, and its head register loads ``buffer_data[read_pointer]``, which
synthesis and the reference both flag as a read that can pass the end. Jobs
E01 to E06 asked the netlist to agree with every value of that x. The search
then could not relate the 128 bits of ``u_egress.head_data`` to the netlist's,
and without that relation it found none for the rest of the design either. E09
shows the x directly, and E14 changes only this setting against E05 and proves
the routed netlist in 23 s instead of running out of time after 33 minutes.

Taking the x as any value is sound here. The pointer is cleared by the local
reset and wraps from 2 to 0, so it reaches 3 only from a power-up state, where
the RTL has no defined value to keep.

The other suspects were checked and ruled out:

- Names. All 16,203 register bits of the reference have a partner of the same
  name in the synthesized netlist and in both routed netlists, counted from
  the reference's register outputs against the netlists' flip-flop instances.
  Escaped generate names such as
  ``u_allocator.gen_bitmap[0].gen_macro_0.u_bitmap_0.enable_q`` pair, and so
  do the line analyzer's array bits (``s1_narrow[1][7]``). This holds for the
  reference's default naming of arrays by element, which synthesis also uses.
  The other two naming styles pair only 14,346 and 12,986 bits. The 26 macros
  carry the same instance names on both sides and are compared at their pins.
- Polarity. Synthesis keeps the RTL polarity: every register's D input carries
  the RTL's next value, and the synthesis record lists all 16,203 as kept,
  read from QN. In the bitmap wrappers the macro's ce_in is
  NOR(test_mode, QN of enable_q), which is ``enable_q & ~test_mode`` as in the
  RTL, and we_in is built the same way from write_q. The cell library models
  the state of these flip-flops as the complement of D, so a job that pairs
  registers one to one sees every register as a complement (E07) and needs
  either polarity with plain controls (E08). The wrappers were named only
  because their macro pins come first in the list of differing points. In E17
  and E19 the fault sat on desc_data[5], and the list still began at the same
  bitmap pins, so the suspects of an undecided run do not locate a fault.
- Paired jobs. Even with either polarity the whole design's paired job found
  no partner for almost every store (E08), while the egress unit alone paired
  by name. We did not find out why. The job in use leaves registers free and
  does not depend on it.

Proving unit by unit was not needed: the whole design decides. E10 was run
while the cause was sought.

Fix
===

``tools/equiv.sh`` now:

- takes an x of the reference as any value when the reference's findings name
  an x, undriven net or case without full cover, and prints those findings;
- requires the synthesis stages as hints and fails at once without them,
  because without hints the search finds no relation (E15);
- names no reset, so the netlist must act as the RTL from any power-up state,
  which is a stronger claim than equality after both resets;
- holds only scan_en low, so test_mode and the macro bypass are compared;
- runs on 4 threads with a default budget of 900 s, the one the equiv target
  passes.

.. list-table::
   :header-rows: 1

   * -
     - E06 (before)
     - E18 (after)
   * - Netlist
     - synthesized
     - routed (7774ab04)
   * - Result
     - undecided, budget used
     - equivalent
   * - Time
     - 39 min
     - 22 s
   * - Held inputs
     - scan_en, test_mode
     - scan_en
   * - Start
     - both resets, 8 cycles
     - any power-up state

What stays unchecked
====================

- The shift path (scan_en high) is not compared. The scan shift check covers
  it.
- Glitches on clocks and resets and the crossings between clk and tck are not
  looked for, since the two clocks need the control rule off.
- Macros are compared at their pins, not inside.
- A fault ends as undecided after the whole budget, not as a difference (E16,
  E17, E19). The target then fails as it should, but the report does not
  locate the fault, so a failure has to be found with sign-off's rtl check or
  a simulation of the netlist.
- The netlist and the hints must come from the same synthesis run. A stale
  stages folder gives an undecided proof.

The item ``equiv_rtl`` in ``signoff/pending`` can be closed once the equiv
target passes on the build of the final layout.
