Run r15: release 1.4
====================

Run r15 built a clean checkout of commit ``575379a`` in an empty build
folder with ``make signoff SIGNOFF_FLAGS=--release`` (8 threads for the
layout stages; 12 cores, and 15 from the third configuration on) in 104
minutes. All five configurations ended in ``SIGNOFF PASS`` under the release
bars::

    signoff: exit 0, SIGNOFF PASS vpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_grid: 31 passed; not applicable: antenna, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_small_cull: 31 passed; not applicable: antenna, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_1200_small_cull: 31 passed; not applicable: antenna, levels, faults

Every own check passed on each of the five layouts: the floorplan, pin and
scan targets, the clock trees, the SLVT share, the scan trace and shift of
all 16 chains, the four-state reset test, the 1.2 GHz grade's comparisons of
its limits and abstract with release 1.1's, and, on both ECO layouts, the
twelve released bench runs with bit 3 of RASTER cleared, their twin on the
uncleared cases and the ECO stage on its damaged input::

    signoff-grade: 1200, SIGNOFF PASS and every own check passed
    checks: 0 of 12 runs failed on build/small_cull/layout/small_cull.v, pass expected
    checks: 3 of 12 runs failed on build/small_cull/layout/small_cull.v, fail expected
    check-small-cull-damaged: the stage stopped on the moved cell, the clock buffer and the unstitched register, as it must
    signoff-small-cull: 1066, SIGNOFF PASS and every own check passed
    signoff-small-cull: 1200, SIGNOFF PASS and every own check passed
    signoff: SIGNOFF PASS in all five configurations and every own check passed

The ``record`` check held every figure of both ECO configurations within
2% of ``runs/signoff.csv`` (17 of 17 items each), and ``rebuilt`` held the
committed views of all four layouts with views to those just built.

The layouts of releases 1.0 to 1.3 (``eco``, ``grid_eco`` and the grade's
``eco``, DEF and SPEF) are byte for byte run r14's, and the ECO layouts
(``small_cull.def``, ``.spef``, ``.v`` and the chain record) byte for byte
those of runs k5 and k4, whose figures the release notes give. The hand-off
views of the ECO layouts were checked on those runs' builds (``make
small-cull-handoff``, all four checks passing), not again in this run.
