Run r14: release 1.3
====================

Run r14 built release 1.3 from a clean checkout of commit ``8cb8e02`` with
``make signoff SIGNOFF_FLAGS=--release`` (8 threads, 68 minutes beside DRC
draws, from an empty build folder with the router's stage cache warm), then
ran ``make handoff``, ``make handoff GRADE=1200``, ``make
check-eco-damaged`` and ``make check-eco-damaged GRADE=1200`` in the same
build.

Sign-off
--------

Every configuration passed under the release bars, and the grade's
``record`` check held the figures of run u2 in ``runs/signoff.csv`` (17 of
17 items)::

    SIGNOFF PASS vpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vpc_top_grid: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vpc_top_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-grade: 1200, SIGNOFF PASS and every own check passed
    signoff: SIGNOFF PASS in all three configurations and every own check passed

The grade's figures line::

    figures: ... cell_area_um2=7656 wire_length_um=4.1688e+05 power_mw=61.01
      period_ns=0.833 setup_slack_ns=0.029996 hold_slack_ns=0.00498 ...

The own checks passed on all three layouts: floorplan, clock, SLVT share,
scan shift of all 16 chains and four-state reset, and on the grade the
comparisons of its limits and its abstract with release 1.1's.

Byte for byte
-------------

The 1.066 GHz layout is release 1.1's build: ``cts.def``, ``final.def``,
``eco.def`` and ``eco.spef``, and the power-grid ECO's ``grid_eco.def``,
``grid_eco.spef`` and ``grid_eco.v``, equal those of the build of commit
``ad4aa79`` (release 1.2's 1.066 GHz layouts) made at the start of this
work, and release
1.0's and 1.1's setup, hold, power, area and wire figures equal their rows of
``runs/signoff.csv`` (runs r8 and g1). The grade's ``cts.def``,
``final.def``, ``eco.def`` and ``eco.spef`` equal run u2's, and its GDS
differs only in its time stamp.

Hand-off and damaged inputs
---------------------------

``make handoff`` and ``make handoff GRADE=1200`` built the views and all
four checks passed for each::

    handoff: views in build/handoff, every check passed
    handoff: views in build/grade_1200/handoff, every check passed

The views equal the committed ones (sign-off's ``rebuilt`` check passed for
both configurations that hold them).

``make check-eco-damaged`` passed on both grades. The damaged copies were
repaired, and the slower copies stopped the stage::

    slower: slower_buffer put in front of u_idx_in.ready_q$_DFF_P_/D, on a path of 265.7 ps slack
    worse: setup slack, func ff from 265.7 to 252.1 ps
    slower: slower_buffer put in front of u_rst_aclk.u_sync.stage1$_DFF_P_/D, on a path of 197.0 ps slack
    worse: setup slack, func ff from 197.0 to 183.1 ps

Run r13's failure of the grade's check stays in ``runs/r13.rst``.

Not run here: the DRC draws beyond sign-off's own, which run d4 made on run
u2's identical layout, and ``make handoff-damaged``, whose checks did not
change.
