Run r12: a release run that built the grade wrongly
===================================================

Run r12 was to be release 1.2's run: a clean checkout of commit ``0dd5ffa``
built with ``make signoff SIGNOFF_FLAGS=--release`` (8 threads, beside DRC
draws). It was stopped during the 1.2 GHz grade's sign-off, and judges
nothing of the grade.

The 1.066 GHz part passed. Both layouts came out byte for byte as release
1.1's (``eco.def``, ``eco.spef``, ``grid_eco.def``, ``grid_eco.spef`` and
``grid_eco.v`` against a build of commit ``869ae7f``), and::

    signoff: exit 0, SIGNOFF PASS vpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_grid: 31 passed; not applicable: antenna, levels, faults

with every own check of both layouts passing.

Cause
-----

The grade's layout in r12 differed from run q2's from the grid stage on, and
its ``pdn.def`` was the 1.066 GHz grade's. ``make signoff`` runs as
``GRADE=1066`` and calls ``make GRADE=1200`` for the grade. The Makefile
exports ``LAYOUT_VTS`` and ``SRAM_STRAPS`` to the layout scripts, and set
them with ``?=``, so the inner make kept the outer one's values from the
environment: RVT and LVT only, and no straps. Runs q1 and q2 had called
``make GRADE=1200`` directly and were not affected.

Commit ``ea03c85`` sets both in the Makefile for each grade with ``:=``,
which the environment cannot override. With the 1.066 GHz grade's values
exported, ``make GRADE=1200`` now reads ``RVT LVT SLVT`` and ``1``, and the
reverse holds too. Run r13 is the release run of that commit.

What the wrong build showed
---------------------------

Without SLVT, the grade's layout still met setup on the flow's own
extraction, with more LVT cells::

    setup slack, func ss (ps)            25.4       25.4
    hold slack, func ff (ps)             -0.4        3.0
    placed cells                        46218      46230
    slvt: LVT     7356   15.91%
    slvt: PASS, SLVT share 0.00% of 46230 cells, limit 25%

So the SLVT cells that run t1 chose are not needed to reach 0.833 ns. The
LVT cells and the timing-driven placement at the shorter period are enough.
This layout was never signed off, and it also lacks the straps, so it is no
candidate as it stands. A grade without SLVT would leak less; it is left for
a later release.
