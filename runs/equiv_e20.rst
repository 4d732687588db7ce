=====================================================
E20: equivalence of the grade's netlist with clones
=====================================================

The grade's layout (trial G03) splits eight clock gates into 28 gates (record
G01 to G05). The equivalence tool, run on the grade's routed netlist with
release 1.1's job (``make equiv``: registers free, every x of the RTL free, the
synthesis stages as hints), paired none of the registers behind the clones
with the RTL: 520 registers without partner, no answer within the budget
(exit 2). Nearly all of the 520 were the egress entries and the ingress order
entries, the registers behind the clones. Three more jobs on the same
netlist failed alike:

.. list-table::
   :header-rows: 1

   * - Job
     - Result
   * - as above, with clones allowed as copies of a gate
     - exit 2, 520 registers without partner
   * - as above, and with each clock gate taken as an enable
     - exit 2, the same
   * - registers paired by name, clones allowed
     - exit 2, 514 registers without partner (the RTL's clock gates)

The tool's result lines are in ``tools/equiv_runs.txt`` (E20a to E20g).

The check now makes two proofs when the layout has clones
(``EQUIV_CLONED_GATES=allow``, set for release 2.0):

1. In a copy of the netlist each clone is merged back into its gate: its
   gated clock net is joined to the gate's, and the clone is removed. This
   copy is proved against the RTL with release 1.1's job, every x of the RTL
   free.
2. The netlist as laid out is proved against the merged copy register by
   register, the clones taken as copies of their gates and each gate as the
   enable of its registers, so that every clone's own enable, clock and scan
   enable cones are compared.

Together they give the routed netlist's equivalence to the RTL. On G03's
netlist both ended equivalent (exit 0): the second in 5 seconds, the first
in about a minute. W05 and CI repeat both.

The second proof is seen to fail on a bad input. With
``EQUIV_CLONE_FAULT=1`` the first clone's enable is tied to its scan enable
in the laid-out copy, and the proof ends not equivalent (exit 1) after about
8 minutes, which ``make equiv-clones-selftest`` requires. It runs with the own
checks of ``make signoff``, not in CI, for that time.

What the two proofs assume beyond release 1.1's: that the clones power up
alike (a clock gate's latch) and that a library clock gate may stand for an
enable of its registers, so glitches through the gates are not judged, as
release 1.1's job already leaves glitches on clocks unjudged. Sign-off's own
``equiv`` and ``rtl`` checks compare the grade's netlist with the clones as
they stand.
