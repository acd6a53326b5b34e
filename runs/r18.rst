Run r18: release 1.7 from a clean checkout
==========================================

Run r18 built a clean checkout of commit ``d98e9c8`` in an empty build
folder with ``make signoff THREADS=8 CPUS=0-13``, on 14 cores, in 74
minutes. It ran without ``SIGNOFF_FLAGS=--release``, whose bars leave
nothing open, because the latency miss in ``tb/pending`` stays open in this
release.

Each of the three configurations was synthesized, laid out to GDS and
judged. The DEF and SPEF of the 1.066 GHz grade are byte for byte run v3's,
and those of the 1.2 GHz grade and the compact derivative run v2's, so the
figures of those runs stand. The sign-off command compared each with its
rows in ``signoff.csv`` and ended::

    SIGNOFF OPEN vpc_top (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN vpc_top_1200 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN vpc_top_compact (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

Every open item is the latency miss of draws and instep and the three
checks that need every bench run to pass. Every own check of ``make
signoff-grade`` passed on each layout: the floorplan, clock, SLVT, scan
shift and four-state reset checks, and on the 1.2 GHz grade the limit and
abstract comparisons. The target then failed, as it must while any
configuration is short of ``SIGNOFF PASS``::

    signoff: failed: GRADE=1066 GRADE=1200 DERIVATIVE=compact

Not run: ``--release``, DRC draws beyond sign-off's own sample, and ``make
handoff``'s checks other than the views that sign-off compares.
