Run v2: the three layouts with both first reset stages side by side
====================================================================

Run v2 laid out the three configurations again from the floorplan on, at
commit ``036ab46``, which places the pass-through's first reset stage a site
from ``u_rst_clk``'s after global placement and keeps only its second stage
in the east column (review finding E2, run v1). The 1.2 GHz grade and the
1.066 GHz grade were built with ``make gds eco THREADS=8``, five cores each.
The compact derivative's ECO stage stopped on its first pass and ran again
at commit ``1b9d7bb``, where the derivative was signed off. The two grades
were signed off at commit ``e24f0c1``, after their GDS were written again.
Each sign-off was ``make signoff-grade SIGNOFF_FLAGS=--record`` after ``make
views``.

Faults found and fixed
----------------------

- The compact derivative's ECO stage stopped: ``worse: hold slack, func ff
  from 8.7 to 8.4 ps``. Its trim took 374 hold buffers out, each leaving
  5 ps over the 3 ps margin, so one path fell below the layout's worst hold,
  and the stage refuses a worse figure. The trim now leaves 5 ps over the
  larger of the margin and the scene's worst hold; it then took 209 out and
  the stage passed with the worst hold unchanged.
- Sign-off's LVS of the 1.066 and 1.2 GHz layouts failed: ``989398 wires,
  vias or pins of the database are missing from the GDS``. make had read the
  DEF's date before the ECO stage rewrote it and kept run v1's GDS, as run k2
  once found for the derivative, whose GDS alone depended on the DEF's
  content. Every GDS now does, and both were written again.
- Sign-off's coverage item errors while draws and instep fail, and had no
  row in ``tb/pending``; it now has one.

The two first stages sample ``rst_n`` from one net (the input buffer's) a
site apart. Their clock pins are on one leaf in the 1.2 GHz grade and the
derivative, and 5.7 ps apart at SS (3.3 ps at FF) on two leaves in the
1.066 GHz grade, read from the layouts' extraction in the timer.

Sign-off
--------

Each run ended ``SIGNOFF FAIL ... 25 passed; failed: coverage; open: bench,
mutants, gatesim``, every open item being the latency miss of draws and
instep, and every own check of ``make signoff-grade`` passed.

================================ ============ ============ ============
Figure                           1.066 GHz    1.2 GHz      Compact
================================ ============ ============ ============
Setup, func SS                   +35.5 ps     +21.0 ps     +28.8 ps
Hold at FF, SS                   +0.4, +8.1   +6.0, +17.3  +7.8, +24.2
Setup, shift SS                  +241.4 ps    +150.3 ps    +242.2 ps
Placed cells                     46,037       43,909       43,979
Standard-cell area (um2)         7,792        7,620        7,655
LVT share, SLVT share            9.31%, 0%    15.31%, 0%   9.02%, 0%
Power at TT, workload            56.70 mW     60.55 mW     56.34 mW
Drop, VDD and VSS                1.61%, 1.69% 1.74%, 1.82% 1.26%, 1.40%
``clk`` insertion, skew at SS    309.7, 34.5  306.4, 45.7  316.5, 43.3
Port registers from the mean     15.0 ps      18.8 ps      23.1 ps
Router violations, DRC markers   0, 0         0, 0         0, 0
================================ ============ ============ ============

The worst setup paths are ``u_cull.t3_dy1[17]`` to the T4 product rows
(1.066 GHz), ``idx_data[12]`` to ``u_idx_in.ready_q`` (1.2 GHz) and
``u_tri_out.rec_addr[0]`` to ``u_stream.u_idx_buf.record_next[36]``
(compact). The 1.066 GHz grade's hold at FF, +0.4 ps on ``idx_data[0]`` to
``u_idx_in.t0_indices[0]``, is 3.5 ps below the ECO stage's +3.9 ps, the
port input class for which the 1.2 GHz grade repairs to 9 ps; run v3
repairs the 1.066 GHz grade to 9 ps as well.

Not run: DRC beyond sign-off's sample (62 of 308 windows at 1.066 and
1.2 GHz, 48 of 240 in the derivative), and hand-off checks other than the
views that sign-off compares.
