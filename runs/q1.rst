Run q1: first layout of the 1.2 GHz grade
=========================================

Run q1 built the 1.2 GHz grade (``make GRADE=1200 eco gds``, 8 threads) from
commit ``b43161d``, with the fixes that run t1 chose: SLVT cells for timing
repair and release 1.1's straps drawn by the grid stage. It started from the
synthesized netlist of the 1.066 GHz grade.

Fill
----

The route stage stopped at its fill step::

    [ERROR DPL-0050] No fillers found for SLVTN.

The fill list named the RVT and LVT fill cells only, and a gap beside an SLVT
cell needs SLVT fill, whose implant matches. Commit ``4018afb`` gives the fill
step the fill cells of every Vt that the build uses, and the run went on from
the clock tree's database. The 1.066 GHz grade gets the same four fill cells
as before. Its DEF and SPEF of both releases, and release 1.1's netlist,
came out byte for byte as those built from commit ``869ae7f``, and its GDS
files differ only in their time stamps.

Layout
------

========================================= =============
Figure                                    q1
========================================= =============
Setup at detailed placement, ideal clocks -34.9 ps, TNS -146.9 ps
Setup after the clock tree's repair       +15.1 ps (flow)
Setup, extracted routes                   +16.5 ps (flow)
Hold at FF, extracted routes              -0.9 ps, +5.6 after the ECO stage
Cells resized by setup repair             11,006, 7,539 of them Vt swaps
Placed cells                              46,760
SLVT, LVT, RVT                            4.61%, 13.30%, 82.10%
Hold buffers                              3,505
Router violations, antenna                0, 0
File read at SS                           +100.2 ps (flow)
``clk`` insertion at SS, skew             296.5 ps, 41.4 ps
========================================= =============

The worst setup endpoints stayed in the cull unit's Booth rows (+16.5 ps),
and no unit has an endpoint under 0. The file read gained 86 ps on release
1.1's layout timed at the grade (run t1), because the placement at the shorter
period pulled the read selection closer to the operand registers: the worst
read runs through 85 um of wire, against 169 um.

Sign-off
--------

``signoff run signoff/vpc_top_1200.toml`` on the layout (1,342 s) failed::

    FAIL  power        3 of 4 items passed, 727 s
            fail period/clk: the workload test=workload runs clk at 0.938 ns, and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 727 s
    FAIL  sdc          22 of 23 items passed, 1342 s
            fail limits/shift: set_max_delay: 0.938 (at most 0.833)
    SIGNOFF FAIL vpc_top_1200 (not signed off): 25 passed; failed: power, ir, sdc, goals

Setup at SS was +25.8 ps, hold +5.9 ps at FF and +6.8 ps at SS, and DRC,
LVS, equivalence, the bench and the gate-level runs passed. The ``goals``
check failed only for want of the drop figure.

Two faults of the grade's configuration, none of the layout:

- The workload ran at the bench's default period of 0.938 ns. The grade's
  configuration now passes ``+period_ns=0.833`` to the workload run under
  ``[power]``. The bench reads that plusarg already and stays as it is.
- The shift constraints were the 1.066 GHz grade's, which bound the
  crossings to 0.938 ns in that mode too. The grade now has its own,
  ``constraints/vpc_top_1200.shift.sdc``, with 0.833 ns, and the flow times
  scan shift with it from the clock tree stage on.

Both are in commit ``5e17cb5``, which run q2 built. The grade's own checks
passed on q1's layout: floorplan and pins, clock trees, SLVT share, scan
shift through all 16 chains, the four-state reset, and the comparisons of
the limits and the abstract with release 1.1's.
