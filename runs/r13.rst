Run r13: release 1.2
====================

Run r13 built release 1.2 from a clean checkout of commit ``ea03c85`` with
``make signoff SIGNOFF_FLAGS=--release`` (8 threads, 72 minutes beside DRC
draws, with the synthesis and layout stages cached by content), then ran
``make handoff`` and ``make handoff GRADE=1200``.

Sign-off
--------

Every configuration passed under the release bars, with its ``record`` check
holding the figures of ``runs/signoff.csv`` (17 of 17 items each)::

    SIGNOFF PASS vpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vpc_top_grid: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vpc_top_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-grade: 1200, SIGNOFF PASS and every own check passed
    signoff: SIGNOFF PASS in all three configurations and every own check passed

The project's own checks passed on each of the three layouts: floorplan and
pins, clock trees (at 938 ps for releases 1.0 and 1.1, 833 ps for the
grade), SLVT share (0.00%, 0.00% and 4.61%), scan shift through all 16
chains, and the four-state reset, with the grade's two comparisons::

    compare_limits: PASS, 13 settings differ, each an allowed change, clk 0.833 ns with uncertainty [0.008, 0.025], max_delay_ns 0.833
    compare_lef: PASS, outline, 1008 pins, their shapes and order and the supply pins on M9 equal

Layouts
-------

The 1.066 GHz layouts came out byte for byte as release 1.1's (``eco.def``,
``eco.spef``, ``grid_eco.def``, ``grid_eco.spef`` and ``grid_eco.v``), and
the grade's as run q2's (``pdn.def``, ``detail_place.def``, ``eco.def`` and
``eco.spef``), so the figures of runs g1 and q2 stand for this release. The
grade's sign-off drew the same default DRC windows as q2's, and the further
draws of its layout are in ``runs/d3.rst``.

Hand-off
--------

Both hand-offs built every view and passed their four checks::

    check_handoff: all items passed
    compare_slack: every path group within 0.1 ps
    check_model: all items passed at SS
    check_model: all items passed at FF
    time_pair: PASS at SS
    time_pair: PASS at FF
    handoff: views in build/handoff, every check passed

and the same lines for ``build/grade_1200/handoff``, whose test top ran at
0.833 ns. The sign-off runs held the committed views of both grades equal to
the rebuilt ones (``rebuilt``).

Checks on damaged inputs
------------------------

In r13's build after the release run, ``make handoff-damaged`` for both
grades, ``make check-grid-eco-damaged`` and ``make compare-views`` passed::

    handoff-damaged: all five damaged sets failed their checks, as they must
    check-grid-eco-damaged: the stage stopped on the damaged copy's setup miss, as it must

``make check-eco-damaged GRADE=1200`` failed, and stays listed as a miss.
It first stopped in ``tests/eco/damage.tcl`` on ``DPL-0050 No fillers found
for SLVTN``, because the script refilled with RVT and LVT fill cells only.
With every Vt's fill cells, the damaged copy (15 cells made RVT on three
paths, ten hold buffers taken off, -111.2 ps setup and -31.8 ps hold at SS)
was repaired as it must be. The slower copy then passed the stage, because
``tests/eco/slower.tcl`` found no LVT cell, nor, once it took SLVT cells too,
an SLVT cell, on the grade's worst FF setup path, an input path with 213.5 ps
of slack, and so changed nothing. ``make check-eco-damaged`` was not run
again on the 1.066 GHz grade after the two scripts changed; its damaged copy
takes the same fill cells as before.
