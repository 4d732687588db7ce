=====================================================
E20: equivalence of the grade's netlist with clones
=====================================================

The grade's layout (trial G03) splits eight clock gates into 28 gates (record
G01 to G03). The equivalence tool, run on the grade's routed netlist with
release 1.1's job (``make equiv``: mode replace, registers free,
``golden_x: free``, the synthesis stages as hints), found no relation for the
registers behind the clones:

.. code-block:: text

   diagnosis: 520 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 748 s

Nearly all of the 520 were the egress entries and the ingress order entries,
the registers behind the clones. Three more jobs on the same netlist failed
alike:

.. list-table::
   :header-rows: 1

   * - Job
     - Result
   * - as above, with ``cloned_gates: allow``
     - exit 2, 520 registers without partner, 754 s
   * - as above, with ``cloned_gates: allow`` and ``clock_gates: as_enables``
     - exit 2, the same, 762 s
   * - registers paired by name, ``cloned_gates: allow``
     - exit 2, 514 registers without partner (the RTL's clock gates)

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

Together they give the routed netlist's equivalence to the RTL.

.. code-block:: text

   equiv: 20 clock gate clones merged into 8 gates
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming control_rule: off;
            cloned_gates: allow (copies of a clock gate are taken to power up alike);
            clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops);
            boxes, compared at their pins alone: 26
   equiv: clones against the merged netlist, eqcheck exit 0
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
            free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up
            in whatever state serves; control_rule: off; boxes, compared at their pins alone: 26

The second proof is seen to fail on a bad input. With
``EQUIV_CLONE_FAULT=1`` the first clone's enable is tied to its scan enable
in the laid-out copy, and the proof ends NOT-EQUIVALENT (exit 1) after about
8 minutes, which ``make equiv-clones-selftest`` requires. It runs with the own
checks of ``make signoff``, not in CI, for that time.

.. code-block:: text

   equiv: fault: the enable of \u_egress.gen_entry[0].u_entry_gate.u_icg_clone1 tied to its scan enable
   equiv: 20 clock gate clones merged into 8 gates
   Verdict: NOT-EQUIVALENT (exit 1)
   equiv: clones against the merged netlist, eqcheck exit 1

What the two proofs assume beyond release 1.1's: that the clones power up
alike (a clock gate's latch) and that a library clock gate may stand for an
enable of its registers, so glitches through the gates are not judged, as
``control_rule: off`` already leaves them unjudged. Sign-off's own ``equiv``
and ``rtl`` checks compare the grade's netlist with the clones as they stand.
