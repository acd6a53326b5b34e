Run k2: the ECO with one new register a chain
=============================================

Run k2 built both ECO layouts at commit ``69b1de9`` with ``make
signoff-small-cull SIGNOFF_FLAGS=--record`` (8 threads), after run k1's
chain faults were mended. Each grade's ten new registers went into its ten
shortest ``clk`` chains, each chain got an inverter in front of the cell
that drives its ``scan_out`` (in several chains of both grades that is the
port's buffer, because repair had taken the chain's own driver out), and
the stage repaired setup to 1 ps and hold to the grade's ECO margin. The
scan inverters and the repair added 11 cells at 1.066 GHz and 19 at 1.2
GHz::

    ECO of vpc_top: small-triangle cull, 545 cells added (10 registers, 524 logic, 10 scan inverters, 1 by repair), 794 nets routed, no released cell moved, resized or removed
    ECO of vpc_top: small-triangle cull, 553 cells added (10 registers, 524 logic, 10 scan inverters, 9 by repair), 805 nets routed, no released cell moved, resized or removed

The 1.2 GHz layout's sign-off passed every check but ``rebuilt``, whose
views had not yet been copied to ``views/grade_1200_small_cull/`` when the
run read them, and every own check passed: the floorplan check with chains
of 758 to 759 flops, the scan trace and shift of all 16 chains, the
four-state reset test on the patched RTL and the netlist, the twelve
released runs with bit 3 cleared, and both damaged checks::

    PASS  frozen       5 of 5 items passed, 165 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF FAIL vpc_top_1200_small_cull (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record
    scan: chain  1  length  759  1519 bits checked     0 mismatches
    check-small-cull-damaged: the stage stopped on the moved cell, the clock buffer and the unstitched register, as it must

Its setup at SS fell from release 1.3's +30.0 ps to +20.1 ps, on the path
``u_cull.operand1[0]`` to ``u_cull.t3_dx1[23]``. The new compares of T3 load
every x and y bit of the three operand registers, which drive the edge
differences of T3 as well, and the stage's margin of 1 ps let it keep the
loss. The flow's own timing showed it too (15.1 to 11.4 ps). The stage now
repairs setup to the released layout's worst setup slack, so that the ECO
gives none of it away (run k3). A trial at a margin of 15 ps on the 1.2 GHz
layout buffered the taps with 32 cells in all and gave +18.5 ps on the
flow's timing.

The 1.066 GHz layout's first sign-off read a GDS that make had not written
again after the stage. make had read the DEF's date before the stage wrote
it, and the GDS depended on the DEF alone. It failed LVS on 11,859 shapes
and 123 cells, and the run was stopped. The GDS now depends on the database
too.

================================= ==================== ====================
Figure, 1.2 GHz grade, sign-off   Release 1.3 (u2)     k2
================================= ==================== ====================
Setup, func SS                    +30.0 ps             +20.1 ps
Hold, FF and SS                   +5.0, +14.9 ps       +7.5, +16.2 ps
Cells added                                            553
Standard-cell area                7,656.0 um2          7,715.7 um2
Power at TT, workload             61.01 mW (small 0)   61.12 mW (small 1)
Static drop, VDD and VSS          1.76%, 1.81%         1.76%, 1.81%
``clk`` skew at SS                41.5 ps              41.4 ps
================================= ==================== ====================
