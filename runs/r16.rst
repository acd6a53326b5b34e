Run r16: release 1.5
====================

Run r16 built a clean checkout of commit ``adfe951`` in an empty build
folder with ``make signoff SIGNOFF_FLAGS=--release THREADS=8 CPUS=0-7``
(8 cores, beside DRC draws on 7 others) in 131 minutes. All six
configurations ended in ``SIGNOFF PASS`` under the release bars::

    signoff: exit 0, SIGNOFF PASS vpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_grid: 31 passed; not applicable: antenna, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_small_cull: 31 passed; not applicable: antenna, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_1200_small_cull: 31 passed; not applicable: antenna, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed on each of the six layouts, among them on the compact
derivative the floorplan check with its own targets, the clock check, the
SLVT share, the scan trace and shift, the four-state reset test on the
patched RTL and the netlist, and the released bench with the small bit
cleared::

    checks: 0 of 12 runs failed on build/compact/layout/eco.v, pass expected
    checks: 3 of 12 runs failed on build/compact/layout/eco.v, fail expected
    signoff-compact: SIGNOFF PASS and every own check passed
    signoff: SIGNOFF PASS in all six configurations and every own check passed

The ``record`` check held the compact derivative's figures to the rows of
run m3 in ``runs/signoff.csv``, and ``rebuilt`` held ``views/compact/`` to the
views just built.

The DEF and SPEF of the five released layouts (``eco``, ``grid_eco``, the
grade's ``eco`` and both ``small_cull``) are byte for byte run r15's, and the
derivative's DEF and SPEF byte for byte run m3's. The GDS files differ from
the earlier runs' in their header's date only (byte 18 on), at the same size;
sign-off holds each GDS to its DEF. CI (``.ci/run`` with an empty HOME) passed
on a clean clone of the same commit in 1,247 s on one core, beside this run.
