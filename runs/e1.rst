Run e1: the ECO stage on two routed layouts and on damaged copies
=================================================================

The flow gained a timing ECO stage after routing (``flow/eco.tcl``,
``make eco``). It reads ``final.odb``, extracts it with the kit's rules and
times setup and hold in both modes at SS and FF. Where setup misses 1 ps or
hold 3 ps, it repairs by sizing, then with buffers, and hold with buffers,
places only the new and resized cells, routes again the nets whose pins
changed or moved, fills, extracts and times again. It stops when any slack,
TNS, router or antenna figure got worse or a miss remains. Otherwise it keeps
the route's files as ``eco.odb``, ``eco.def`` and ``eco.spef``, which the GDS,
the clock reports, sign-off and the hand-off views now read.

The runs used a copy of run r7's build (RTL ``a60c262``) on 4 cores: first
r7's layout with the stage of commit ``2756327``, then the layout that the
flow of commit ``54369cc`` (the tree-ordered chains) built from the same
synthesis.

Run r7's layout
---------------

``make eco`` found nothing to repair (4 minutes, with the three clock
reports)::

    eco: nothing to repair, setup and hold meet their margins in every mode and corner

Its figures equal the route stage's own on the extracted routes: setup +18.0
ps at SS and hold +7.9 ps at FF, 0 router and antenna violations, 50,950
placed cells. ``eco.odb``, ``eco.def``, ``eco.spef`` and ``eco.v`` equal the
route's files byte for byte, KLayout found ``eco.gds`` identical to
``final.gds``, and the SS clock report is unchanged but for its title.
``make handoff`` wrote every view from the ECO outputs and its check passed,
and ``check-floorplan-final``, ``check-clock``, ``check-slvt``,
``check-scan`` and ``check-xprop`` passed on ``eco.def`` and ``eco.v``.

Damaged copy
------------

``make check-eco-damaged`` (7 minutes) made the 14 LVT logic cells of the
three worst setup paths at SS RVT and took 10 hold buffers off the worst hold
paths at FF. The stage made 11 RVT cells LVT, added 10 hold buffers, moved no
other cell and routed again the 20 nets of the new buffers. The sign-off
command (``--only slack``, 14 minutes each) timed both layouts.

============================ ============ ============ ============ ============
Figure                       Stage,       Stage,       Sign-off,    Sign-off,
                             damaged      repaired     damaged      repaired
============================ ============ ============ ============ ============
Setup, func, SS              -90.2 ps     +8.1 ps      -74.5 ps     +20.3 ps
Setup TNS, func, SS          -374.1 ps    0.0          -251.3 ps    0.0
Hold, func, SS               +3.6 ps      +24.0 ps     +4.7 ps      +23.7 ps
Hold, func, FF               -4.1 ps      +7.9 ps      -2.6 ps      +9.8 ps
Hold TNS, func, FF           -9.3 ps      0.0          -4.0 ps      0.0
Setup, func, FF              +262.2 ps    +262.2 ps    +260.0 ps    +260.0 ps
Router, antenna violations   0, 0         0, 0         not run      not run
Placed cells                 50,940       50,950
============================ ============ ============ ============ ============

The shift mode gave the same hold figures, and its setup did not move. The
stage reads setup at SS 12 to 16 ps and hold at FF 1.5 to 1.9 ps below
sign-off, as the route stage does (12.6 and 1.9 ps on r7's layout). The
repaired netlist is equivalent to the RTL (``make equiv
EQ_NETLIST=build/checks/eco/damaged/eco.v``, 16 s), and its 16 scan chains
shift.

Time of each step on the damaged copy:

============================================ =======
Step                                         Seconds
============================================ =======
Reading the routed layout and constraints    102.8
Extraction and timing                        8.6
Repair                                       6.7
Legalizing the changed cells                 0.2
Routing the changed nets                     2.9
Fill                                         0.6
Extraction and timing after the ECO          6.3
Writing the database and DEF                 0.7
============================================ =======

On the second copy, ``tests/eco/slower.tcl`` made the first LVT cell of the
worst FF setup path RVT, and the stage stopped as it must::

    worse: setup slack, func ff from 262.2 to 257.8 ps

Layout of the tree-ordered chains
---------------------------------

``make eco`` rebuilt the clock trees and the route with the flow of commit
``54369cc`` (16 minutes with the ECO stage and its clock reports). The route
stage left hold misses at three ends, the worst at the scan input of
``u_stream.u_compress.u_packer.c_payload[58]``, and the stage mended them
with one hold buffer and two resized cells, routing 6 nets again:

================================ ============ ============
Figure                           Routed       After ECO
================================ ============ ============
Setup, func, SS                  +19.1 ps     +19.1 ps
Hold, func, SS                   -16.9 ps     +8.0 ps
Hold, func, FF                   -8.1 ps      +3.3 ps
Hold, shift, SS                  +1.5 ps      +20.6 ps
Hold, shift, FF                  -1.8 ps      +5.4 ps
Router, antenna violations       0, 0         0, 0
Placed cells                     46,192       46,193
================================ ============ ============

``check-eco-damaged`` first stopped there with STA-0104, because two of the
worst hold paths shared the buffers that the damage removed. With the
buffers chosen before any removal (commit ``7a7763f``) it passed in 8
minutes: setup at SS went from -22.4 to +6.4 ps and hold at FF from -21.9 to
+5.4 ps, with 10 buffers added and 7 cells resized, and the slower copy
stopped the stage at 265.7 to 261.9 ps. Sign-off was not run on this layout.

Trials that shaped the stage
----------------------------

These ran from modified copies of the script, which are not kept.

- Hold repair without ``-hold_missed_only`` padded ends that met the margin
  too, up to the route stage's 12 ps: 803 buffers and 416 resized cells for
  10 failing ends. Setup at FF fell from 262.2 to 247.6 ps and the stage
  stopped on it.
- With the sizing pass skipped, the pass with buffers mended setup by sizing
  alone (11 cells, no buffer). With a DRT-1231 stop forced on the router,
  every signal wire was routed again in 18 s with no violation. Setup at FF
  then fell from 262.2 to 261.7 ps, and the comparison stopped the stage.

What was not run
----------------

- ``make signoff`` through the new stage. On r7's layout the stage's files
  equal those that r7 signed off, but the whole sign-off was not repeated.
  DRC and LVS were not run on the repaired copies, and sign-off did not time
  the layout of the tree-ordered chains.
- No run needed buffers for setup, so the buffer pass was never seen to add
  one, and the router never stopped with DRT-1231 on its own.
- The comparison is exact to 0.1 ps. After a full reroute, such as the one
  that follows a DRT-1231 stop, an untouched figure can move by that much, so
  such a run is likely to stop and need a person to judge it.
