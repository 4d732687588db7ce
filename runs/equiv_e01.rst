=============================================
E01 to E06: equivalence of netlists and RTL
=============================================

The routed netlist is to be proved equal to the RTL with the equivalence tool
(``tools/equiv.sh``), in functional mode with scan_en and test_mode held low
and the scan outputs taken off both sides. No attempt has decided it. Sign-off's
own equiv check (final netlist against the synthesized one) and rtl check
(final netlist against the RTL, by proof and random cycles) both passed in run
W01 on the same netlist.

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

E06 shows that the difficulty is not in the layout: even the synthesized
netlist, which carries the synthesis hints, is not related to the reference in
the budget. The suspects the tool names are the bitmap wrappers' write and
enable registers, which it reads as complements of the reference's. The
item stays open in signoff/pending (``equiv_rtl``); CI runs the proof with a
900 s budget and goes on only while the row is listed.
