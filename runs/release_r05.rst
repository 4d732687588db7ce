=====================================
R05: release 2.1 with the release bars
=====================================

``signoff run signoff/format_selector_1650_lp.toml --release -j 10 --out
build/signoff-release`` in W10's clone of ``87edabc``, on W10's build (final
DEF md5 ``20958062...``) and with the ``runs/signoff.csv`` that W10's
``--record`` wrote, which commit ``083a295`` holds unchanged. 02:28 to 03:06
UTC, exit 0. ``083a295`` adds to ``87edabc`` only records, the layout
pictures, the integration notes and ``runs/signoff.csv``; no input of the
build changed, so nothing was rebuilt.

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS format_selector_1650_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The report's ``release`` field is true. ``lock`` is not applicable for want of
a lock folder beside the clone, as in W10. Beside this run, ``make
eco-layout`` in the same clone rebuilt releases 1.0 and 1.1 with their
recorded DEF md5 (record W10).
