Run v1: the three layouts of the merged RTL, pass-through reset by the east pins
=================================================================================

Run v1 laid out the 1.066 GHz grade, the 1.2 GHz grade and the compact
derivative from the RTL of commit ``e0bfc94``: release 1.6's RTL with the
small-triangle cull taken into ``rtl/`` and the three mends of run b2. Each
layout was built with ``make gds eco
THREADS=8`` in one build folder, side by side on five cores each, through
the ECO stage in about 10 minutes.

Synthesis first gave the compute clock 47 ps short by its estimate, on the
path from ``u_rst_clk.u_sync.stage2`` to ``pt_out_valid``: the port's 470 ps
output budget leaves about 140 ps after the clock tree, and the block's
synchronizer stands by the compute ports at the west end, 200 um from the
pin. The pass-through was therefore given its own two-stage synchronizer of
``rst_n`` (``u_pt.u_reset``), fenced with the east pass-through stage, after
which synthesis estimated the clock 7 ps short, within its 3%.

============================ =========== =========== ===========
Flow figure (ps, SS unless   1.066 GHz   1.2 GHz     Compact
FF)
============================ =========== =========== ===========
Setup, route, extracted      +32.3       +24.2       +31.5
Hold FF after the ECO stage  +3.6        +9.3        +3.6
Hold SS after the ECO stage  +19.0       +17.3       +7.6
Placed cells after the ECO   45,429      44,131      43,610
Router, antenna violations   0, 0        0, 0        0, 0
============================ =========== =========== ===========

Sign-off's crossings item passed on the 1.066 GHz layout with the two
synchronizers. The first stages stood at (130.8, 47.3) and (208.2, 106.1)
um, 136 um apart along x and y, so a reset falling between their two sampling instants, up to
about 100 ps apart, would take effect at the pass-through one edge apart
from the other ports (review finding E2). A copy of the layout's DEF with
both second stages fed from ``u_rst_clk``'s first stage failed sign-off's
crossings item: "stage 1 of 2 (u_rst_clk.u_sync.stage1) must feed one
flip-flop of its own clock and nothing else". Run v2 places the two first
stages side by side instead.

Not run: sign-off, hand-off views and DRC of these layouts, which run v2
replaced from the floorplan on.
