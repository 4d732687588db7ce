=====================================================
RB01: the four released layouts from a clean checkout
=====================================================

Release 2.1's flow scripts, stage stamps and power-target setting were mended
after its sign-off run W10 (commit ``311e5fc``), and its final DEF was then
rebuilt only from placement in a working build. At the commit that adds
release 2.1's inputs to the content check of released inputs (made as
``e5c21e9``, which was lost before it landed; ``ea175ca`` holds the same
change), we cloned the
repository into a new folder and rebuilt every released layout from
synthesis, one make after the other at eight threads:

.. code-block:: text

   make lp-layout THREADS=8      04:22 to 04:34 UTC
   make grade-layout THREADS=8   04:34 to 04:44
   make eco-layout THREADS=8     04:44 to 05:02 (release 1.0's layout, then release 1.1's ECO)

Each make ended with exit 0. The final DEFs have the md5 that each release
recorded:

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF md5 from the clean checkout
     - Recorded
     - Record
   * - 2.1
     - ``20958062ba1846710cc8c3af5e024b23``
     - ``20958062...``
     - W10
   * - 2.0
     - ``b5a5422082c7ac4c7411f70302e36c51``
     - ``b5a54220...``
     - W06
   * - 1.1
     - ``3c7842255514811480c4796895922b5d``
     - ``3c784225...``
     - W04, X01
   * - 1.0
     - ``1183c42bba620de041bc0b6d0ed4ffe7``
     - ``1183c42b...``
     - X01, W04

So the mend of ``311e5fc`` left release 2.1's layout as W10 signed it off,
and the three older layouts are unchanged. ``make check-released`` in the
same clone passed: 82 files in the manifest, 0 differing, and its self-test
failed each of the changed inputs (one of each release in turn, an added RTL
file and an unparsed manifest line), as it must.

Not run here: the sign-off runs of these layouts. The GDS files were streamed
but not compared byte for byte, since the stream writes its date into them.
