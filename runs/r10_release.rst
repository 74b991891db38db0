Release 1.0 sign-off
====================

Release 1.0 is commit b9c54ef. Its sign-off is the clean ``make signoff`` of
``r09_closure`` followed by ``signoff run --release`` on both levels.

The clean ``make signoff`` ran on commit 0cc8838, from a fresh clone into an
empty build folder. The release commit differs from it in the documents,
``runs/signoff.csv`` (written by that run) and one change to the stitching
code of the scan segments (44be19c). In the same build folder, ``make top-gds
tile-abstract handoff`` on b9c54ef reran only the top's place stage, whose
database came out byte-identical, so no later stage and no view changed. The
release runs then read that build (tile with four jobs, top with eleven, side
by side; about 27 and 101 minutes).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - ``ddp_tile``
     - SIGNOFF PASS, release
     - 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
       faults
   * - ``ddp``
     - SIGNOFF PASS, release
     - 32 passed; not applicable: frozen, antenna

::

    PASS  rebuilt      5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS ddp: 32 passed; not applicable: frozen, antenna

Both reports say ``"release": true``. The levels check read the tile's
release report, which had finished an hour before.

The figures equal those of ``r09_closure`` (record check 24 of 24 at the top and 22 of 22 at the tile against
``runs/signoff.csv``). The project's own checks on this layout passed in the
clean run: flat timing, insertion and skew, SLVT share, four-state reset
check, scan shift, clock slew, the models' port timing, the pin check and the
abutment run.

The project's own pending row ``tile-start-utilization`` stands at the
release, and both release runs passed with it listed. The tile enters
placement at 59.9% of its core against 58% within one point, with the outline
frozen, so the release carries that miss.
