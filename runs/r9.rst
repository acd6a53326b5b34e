Run r9: release 1.0
===================

A clean checkout of commit ``87326b7``, the release commit, beside the
project's locked limits, built with ``make signoff THREADS=8 CPUS=0-7
SIGNOFF_FLAGS=--release`` (57 minutes in all, beside other runs). The commit
differs from run r8's in the ECO stage's fixes for a layout that needs no
repair and for its damaged check, and in the recorded figures of r8, which
the record check compared. The final DEF equals r8's byte for byte, and so
does every figure of the sign-off report.

::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vpc_top: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: SIGNOFF PASS and every own check passed

The release bars left nothing open: ``signoff/pending`` holds no row. Not
applicable: frozen (no ECO of a frozen design), antenna (the kit has no
rules), levels (one level) and faults (none listed). The same command with
``--release`` also passed on r8's build (``signoff run signoff/vpc_top.toml
--release``, 30 passed).

The own checks of ``make signoff`` passed on the final layout: floorplan,
pins and scan chains of the routed DEF, clock insertion, skew and port
registers at SS, TT and FF, the SLVT share (0%, with 7.2% LVT), the scan
shift of all 16 chains of the final netlist against the chain record of the
clock tree stage, and the four-state reset of the final netlist.

After ``make signoff``, in the same build:

============================= ====================================================
Target                        Result
============================= ====================================================
``make handoff``              every view built from the ECO stage's database,
                              and its four checks passed: the views agree with
                              the DEF and each other, the hand-off constraints
                              give the committed constraints' worst slack in
                              every path group of both modes at SS and FF
                              (difference 0.000 ps, tolerance 0.1 ps), each
                              model is within 1 ps or 1.5% of flat timing on all
                              4,020 arcs, and the two-copy top times both copies
                              at SS and FF
``make handoff-damaged``      all five damaged sets failed their checks
``make check-eco-damaged``    the damaged copy (setup -22.4 ps at SS, hold
                              -21.9 ps at FF) was repaired to +6.4 and +5.4 ps
                              with 10 buffers, 7 resized cells and 26 nets routed
                              again, and the slower copy stopped the stage on
                              ``setup slack, func ff``
``make hold-report``          2,905 hold buffers: 8 scan links, 1,386 port
                              inputs, 1,160 SRAM inputs, 351 functional
``make check-clock-damaged``  the damaged clock report failed the check
============================= ====================================================

The models carry the insertion of the trees. Nominal, at the registers, from
the model check of this run:

===== ==================== ====================
Clock SS, earliest/latest  FF, earliest/latest
===== ==================== ====================
clk   264.9 / 330.2 ps     147.6 / 190.8 ps
aclk  155.0 / 182.4 ps     84.4 / 103.4 ps
===== ==================== ====================

``make ci`` passed on a clean clone of commit ``8e000a5`` with an empty HOME
in 9 minutes 36 seconds.

The figures are those of ``runs/r8.rst``: setup +30.9 ps at SS, hold +3.7 ps
at FF, 46,193 placed cells with 2,905 hold buffers, 0 router violations and
DRC markers on the draw of 62 windows, IR drop 1.78% on VDD and 2.68% on VSS,
56.9 mW at TT.
