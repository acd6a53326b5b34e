Run k1: first small-triangle cull ECO of both grades
====================================================

Run k1 built the first ECO layouts at commit ``54fbbc3``, with ``make
small-cull-eco`` and ``make GRADE=1200 small-cull-eco`` (8 threads), and ran
``signoff run`` on each configuration with the own checks of the 1.066 GHz
layout. The stage then stitched each new register into the chain of the
register beside which it was placed, directly after it.

Both stages met every margin on the flow's own extraction without repair,
with 534 cells added, 10 registers and 524 logic cells::

    ECO of vpc_top: small-triangle cull, 534 cells added (10 registers, 524 logic, 0 by repair), 770 nets routed, no released cell moved, resized or removed

Sign-off of the 1.066 GHz layout passed every check but ``rebuilt``, since
no views of the ECO were committed, and ``record``, since
``runs/signoff.csv`` had no rows for it::

    PASS  frozen       5 of 5 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  gatesim      24 of 24 items passed, 1032 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL vpc_top_small_cull (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults

Sign-off of the 1.2 GHz layout failed ``power``, and so ``ir`` and the drop
goal, because its power workload was written as a run name followed by
plusargs, which the command reads as neither::

    error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...

Both configurations now give the workload as plusargs alone.

The own checks of the 1.066 GHz layout found two faults of the stitching.
Chain 2 gained one register and chain 8 five, so both gave ``scan_in``
inverted at ``scan_out`` (every SDFH inverts, and the chains' ``scan_out``
drivers were chosen for the released lengths), and the chains' lengths
spread from 757 to 763 flops against the target of one::

    FAIL  scan chains: 16 chains, 10908 of 10908 scan flops, chain 2 inverts from scan_in to scan_out
    FAIL  chains by clock: aclk: 2 chains of 146 to 147, clk: 14 chains of 757 to 763, target clk: 14, aclk: 2, balanced within one flop
    scan: chain  2  length  758  1527 bits checked   769 mismatches
    scan: chain  8  length  763  1527 bits checked   764 mismatches

The stage now puts the new registers one a chain into the ten shortest
``clk`` chains, after the flop of each chain nearest to them, and adds an
inverter in front of each such chain's ``scan_out`` driver (run k2). The
four-state reset test, the SLVT count and the clock check passed, and the
released bench on ``small_cull.v`` with bit 3 cleared passed all twelve
runs, while the uncleared cases failed three (``stalls`` twice and
``reset_fabric``, at record 113 of ``mixed``).

================================= ==================== ==================== ====================
Figure                            Release 1.1          k1, 1.066 GHz        k1, 1.2 GHz
================================= ==================== ==================== ====================
Setup, func SS, sign-off          +30.9 ps             +30.5 ps             +21.7 ps
Hold, FF, sign-off                +5.4 ps              +5.6 ps              +5.0 ps
Hold, SS, sign-off                +12.1 ps             +12.2 ps
Power at TT, workload, small = 1  56.9 mW (small = 0)  57.02 mW             not run
Static drop, VDD and VSS          1.61%, 1.69%         1.61%, 1.68%         not run
Cells added                                            534                  534
================================= ==================== ==================== ====================

The 1.2 GHz layout's release 1.3 figures are +30.0 ps of setup and +5.0 ps
of hold at FF.
