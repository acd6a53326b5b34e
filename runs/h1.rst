Runs h1 and h2: hold buffers at their cause
===========================================

Run r7 placed 7,655 hold buffers, 15% of its cells. Both runs restart from
r7's placement (``detail_place.odb`` of the RTL of commit ``a60c262``) and
build the clock trees and routes again with the changes below, with
``make route THREADS=8``. Neither went to sign-off.

Why r7 padded
-------------

``make hold-report`` (``flow/hold_report.tcl``) sorts each hold buffer by the
ends of the paths through it. On r7's final layout:

=========== ======= ======== =================================================
Class       Buffers Area um2 What the paths show
=========== ======= ======== =================================================
scan link    3,734    294.7  QN to SI of the next flop in the chain
port         1,914    157.8  inputs, 1,223 on ``pt_in_data``, 521 on
                             ``vtx_data``
SRAM input   1,479    124.0  ``wd_in`` and the other SRAM inputs, whose views
                             ask 50 ps of hold
functional     528     43.5  register to register, mostly between pipeline
                             stages behind two clock gates
=========== ======= ======== =================================================

The scan links were read at FF in scan shift on r7's extracted routes, one
corner loaded as sign-off does, for 293 padded links drawn at random:

- Every one joined flops under two different leaf buffers, and 277 of them
  flops behind two different clock gates. The chains had been stitched by
  location after global placement, before the trees existed.
- The capture clock came 33.4 ps after the launch clock on average (18 to
  53 ps). Reconvergence gave back 11.9 ps, so 21.5 ps of skew stayed.
- Clock to QN was 41.8 ps on average (28.7 at least), the SI hold 8.3 ps, and
  the uncertainty 8 ps.
- The padded links ended with 26.4 ps of hold slack on average (13.4 at
  least). Without their buffers, 213 of the 293 would have met hold. The
  flow's margins of 15 ps after the tree and 12 ps on the global routes, and
  the router's habit of padding paths that meet hold narrowly, gave the rest.

The ports showed a second cause. The constraints count every port budget from
the register whose clock arrives nearest the mean. With SS and FF loaded in
one session, the helper picks one register for both corners, and r7's pick
(``u_cull.t7_front``) arrived at FF 12.5 ps before the register that sign-off
picks with FF alone. A ``pt_in_data`` input that sign-off saw with 37.5 ps of
hold slack had 25.0 ps in the flow's session.

Changes
-------

- ``flow/scan_order.tcl``, run by the clock tree stage after the trees are
  built, walks each clock's tree depth first and cuts the walk into that
  clock's chains, with the same ports, lengths (757 and 758 on ``clk``, 146
  and 147 on ``aclk``) and synchronizer rule. Links between two clock nets
  fell from 5,780 to 492.
- ``flow/corners.tcl`` sets every input's -min delay again from the register
  that sign-off picks at FF. The 10 ps extra hold on the stream inputs, which
  covered the same gap, is gone.
- h1 repaired hold with margins of 0 after the tree and on the global routes.
  The router still padded ends that met narrowly (worst hold +8.2 ps after
  the tree). h2 used a margin of -0.5 ps, which pads only ends that miss.

Results
-------

================== ======= ======= =======
Hold buffers       r7      h1      h2
================== ======= ======= =======
scan link          3,734      48       8
port               1,914   1,514   1,385
SRAM input         1,479   1,257   1,160
functional           528   1,171     351
total              7,655   3,990   2,904
placed cells       50,950  47,278  46,192
setup, flow (ps)   +18.0   +17.1   +19.1
hold, flow (ps)     +7.9    -1.9   -16.9
================== ======= ======= =======

Setup and hold are the flow's own figures on its extraction, worst of both
modes and corners. h2's hold misses two ends: a scan link into
``u_packer.c_payload[58]`` by 16.9 ps at SS and an ``aclk`` link into
``u_axi.axi_awaddr[0]`` by 1.7 ps. A trial of the ECO stage on h2 added one
buffer, resized three cells and routed eight nets again, with 0 router
violations, and brought the worst hold to +5.8 ps at FF with setup +19.5 ps.

What stays
----------

The port and SRAM buffers pad real requirements. The input budgets start at
the mean clock arrival with a -min delay of 0, which the limits ask for, and
the registers behind ``pt_in_data`` and ``vtx_data`` are clocked 20 to 30 ps
after that mean at FF, so each input needs about 30 ps of delay. The SRAM
views ask 50 ps of hold at every corner. Delay cells would pad either with
fewer cells, but the flow bars the kit's fractional-drive cells, the delay
cells among them, and this was not tried. Which functional paths h1 padded
more than r7 was not traced; h2 brought that class below r7's.
