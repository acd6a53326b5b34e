Run r17: release 1.6
====================

Run r17 built a clean checkout of commit ``89c528e`` in an empty build
folder with ``make signoff SIGNOFF_FLAGS=--release THREADS=8 CPUS=0-7``
(8 cores, beside DRC draws and a CI run on 7 others) in 138 minutes. All six
configurations ended in ``SIGNOFF PASS`` under the release bars::

    signoff: exit 0, SIGNOFF PASS vpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_grid: 31 passed; not applicable: antenna, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_small_cull: 31 passed; not applicable: antenna, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_1200_small_cull: 31 passed; not applicable: antenna, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: SIGNOFF PASS in all six configurations and every own check passed

Every own check passed on each of the six layouts. The ``record`` check held
the compact derivative's figures to the rows of run n5 in ``signoff.csv``,
and ``rebuilt`` held ``views/compact/`` to the views just built.

The DEF and SPEF of the five earlier layouts (``eco``, ``grid_eco``, the
grade's ``eco`` and both ``small_cull``) are byte for byte run r16's, and the
derivative's DEF and SPEF byte for byte run n5's, compared with ``cmp``. CI
(``.ci/run`` with an empty HOME) passed on a clean clone of the same commit
in 1,404 s on one core, beside this run. The DRC draws of the derivative are
in ``d7.rst``.
