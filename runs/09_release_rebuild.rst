Rebuild of release 1.0
======================

Release 1.1 is planned as a metal-only change on the database of release 1.0, so that database must be rebuilt from
committed files alone. A rebuild of the release commit 46f6325 with ``make signoff`` from an empty build folder gave
a final database, netlist, SPEF and views equal to those of run F2, but a GDS of the same size with another SHA-256.

Cause
-----

Every BGNLIB and BGNSTR record of a GDS stream holds two dates, and the stream writer filled them with the time of
writing. ``scripts/gds_dates.py`` reads them from the GDS of run F2 (the release's, SHA-256 as in its manifest)::

    BGNLIB LIB 2026-12-25T08:37:31 2026-12-25T08:37:31
    BGNSTR VIA_VIA56 2026-12-25T08:37:31 2026-12-25T08:37:31
    BGNSTR VIA_VIA67 2026-12-25T08:37:31 2026-12-25T08:37:31

All 297 records (the library and 296 structures) hold the same date twice. The two streams differ in these 24-byte
fields only.

Fix
---

``flow/gds.py`` now writes the stream without timestamps, and every date field of the stream is then zero. The routed
DEF of F2 was streamed twice with it, one run after the other, and the F2 dates were written into the first stream
with ``scripts/gds_dates.py``:

.. list-table::
   :header-rows: 1

   * - Stream of the F2 DEF
     - Dates
     - Bytes
     - SHA-256
   * - release 1.0 (run F2)
     - 2026-12-25T08:37:31
     - 153,164,558
     - e98eff522fcd...
   * - first, without timestamps
     - zero
     - 153,164,558
     - 858be5983957...
   * - second, without timestamps
     - zero
     - 153,164,558
     - 858be5983957...
   * - first, with the F2 dates written
     - 2026-12-25T08:37:31
     - 153,164,558
     - e98eff522fcd...

The GDS check of the hand-off views passes on the stream without dates (``CHECK view_gds PASS``).

For release 1.0 itself the dates are kept in ``handoff/release_1.0/gds_dates.txt``, and ``make release-1.0`` writes
them into the rebuilt GDS (:doc:`../doc/checks`, section Releases).

Run B1
------

``make release-1.0 CPU_SET=4-7`` rebuilt commit 46f6325 into ``build/release_1.0/sl_resync`` from an empty folder,
with the layout tool on its default four threads and every step pinned to four cores. The whole target took 465 s by
the machine's clock. The comparison with the release's manifest::

    gds_dates: 297 dates written to build/release_1.0/sl_resync/8_final.gds
    same             build/release_1.0/sl_resync/8_final.odb
    same             build/release_1.0/sl_resync/8_final.gds
    same             build/release_1.0/sl_resync/views/sl_resync.v
    same             build/release_1.0/sl_resync/views/sl_resync_slow.spef
    same             build/release_1.0/sl_resync/views/sl_resync_typical.spef
    same             build/release_1.0/sl_resync/views/sl_resync_fast.spef
    CHECK handoff_compare PASS files=6

Beyond the manifest, ``8_final.def``, ``8_final.v`` and the twelve views committed with release 1.0 in ``handoff/``
are byte-identical to those of F2.

The same target ran again as run B2 in a fresh clone of the repository, with no build folder, in a network namespace
that holds only the loopback (``unshare -n``). It took 441 s and ended the same way
(``CHECK handoff_compare PASS files=6``). A second ``make release-1.0`` on the build of B1 found every stage up to
date and took 11 s.

Not checked
-----------

The sign-off's DRC and LVS have not yet read a stream without dates. The next ``make signoff`` does so. The
intermediate databases of the rebuild (stages 1 to 7) are not in the manifest and were not compared.
