Run v3: the 1.066 GHz grade with a hold margin of 9 ps
======================================================

Sign-off of run v2's 1.066 GHz layout read +0.4 ps of hold at FF on
``idx_data[0]`` to ``u_idx_in.t0_indices[0]``, where the ECO stage had
+3.9 ps: the port input class that sign-off reads 3 to 4 ps below the flow
(``runs/u1.rst``), for which the 1.2 GHz grade already repairs to 9 ps. Run
v3 raised the 1.066 GHz grade's ``ECO_HOLD_MARGIN`` from 3 to 9 ps, at commit
``8611d3d``, and built the grade again with ``make gds eco THREADS=8`` on
eight cores, then ``make views`` and ``make signoff-grade
SIGNOFF_FLAGS=--record``. The margin is one of the grade's recorded
settings, so the layout was built from the floorplan on; it matched run v2's
through routing (+26.1 ps of setup and +0.6 ps of hold at FF on the
extracted routes, 46,035 cells), and the compact derivative, which sets its
own margin of 3 ps, was not rebuilt.

The ECO stage added 7 cells, resized 3 and routed 20 nets again, and read
+9.2 ps of hold at FF and +20.2 ps at SS after it. Sign-off:

================================ ============ ============
Figure                           Run v2       Run v3
================================ ============ ============
Verdict                          FAIL (no     OPEN
                                 coverage
                                 row)
Setup, func SS                   +35.5 ps     +35.4 ps
Hold at FF                       +0.4 ps      +2.4 ps
Hold at SS                       +8.1 ps      +14.6 ps
Worst hold path at FF            ``idx_data   ``idx_last``
                                 [0]``
Placed cells                     46,037       46,042
Standard-cell area               7,792 um2    7,793 um2
Power at TT, workload            56.70 mW     56.71 mW
Drop, VDD and VSS                1.61, 1.69%  1.61, 1.69%
================================ ============ ============

The worst hold at FF moved to ``idx_last`` to ``u_idx_in.t0_last``, which
the stage read at +9.2 ps or more and sign-off at +2.4 ps, 6.8 ps apart,
more than the 3 to 4 ps that the margin was set for. The cause of the gap
was not traced; the figure meets the limit, which holds the 8 ps of
uncertainty, and is listed in the README. Every own check of ``make
signoff-grade`` passed, with 9.30% LVT and no SLVT cell.

The file read on the placed layout (``make report``) keeps +123.6 ps, from
``u_vrf.address[24]`` to ``u_cull.operand1[43]`` through 12 cell inputs and
109.6 um of wire.
