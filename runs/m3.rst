Run m3: third floorplan of the compact derivative
=================================================

Run m3 built the compact derivative with the file fence 2.16 um east of the
west pass-through column, so that the column's leaf clock buffers stand
beside their registers (run m2's port skew). Everything else is run m2's.
Its layout is the one that release 1.5 signs off.

Flow
----

Placement reached 65.86% with 40,815 cells. Global routing overflowed 6,005
tracks on its first routes and none at the end, with 19.9% of the tracks used
and M6 the fullest layer (34.7%), and its tightest area (119% over 2.2% of the
die) at the top of the first SRAM channel, where the packer's address and
enable wires come down to the first position SRAM. The route stage read setup
+64.0 ps and hold -0.8 ps at FF on the extracted routes, with 45,960 placed
cells and no router violation. The clock tree held the 829 ``clk`` port
registers within 15.6 ps of the mean at SS, against 49.9 ps in run m2.

The first ECO stage stopped::

    worse: setup slack, func ss from 64.0 to 36.4 ps
    worse: setup slack, func ff from 262.2 to 250.4 ps

To mend ``u_vtx_in.ready_q`` (hold -0.8 ps at FF, setup +127.5 ps), the
repair put a BUFx2 on the ``vtx_cfg`` input net ahead of the port buffer,
whose output feeds five loads, so every path from ``vtx_cfg`` slowed and
``u_vtx_in.batch_taken[1]`` became the worst end at +36.4 ps. The stage
refuses any figure that gets worse, so it wrote nothing.

Fix
---

The derivative's ECO stage now sources ``flow/pad_hold_ends.tcl`` as
``ECO_EDITS`` ahead of its repair. It pads each register input under the hold
margin with a BUFx2 at its own pin, while that end keeps 30 ps of setup over
the worst. It padded three ends (``u_vtx_in.ready_q``, ``overlong_seen`` and
a read pointer's scan input), the repair found nothing left, and the stage
ended with setup +64.0 ps and hold +4.1 ps at FF, 45,963 placed cells and six
nets routed again. The released layouts keep their own ECO stage unchanged.

Figures of the flow
-------------------

========================================== ===================
Figure                                     Run m3
========================================== ===================
Setup at SS, flow, worst                   +64.0 ps (``u_stream.u_compress.u_scan.spread[15]``)
One-cycle file read at SS, flow            +128.3 ps, ``u_vrf.address[43]`` to ``u_cull.operand2[11]``
Hold at FF, flow                           +4.1 ps
Hold buffers: ports, SRAMs, scan, other    1,426, 1,877, 9, 267 (3,579 in all)
``clk`` insertion and skew at SS           319.0 ps, 48.1 ps
SRAM clocks against the registers' mean    +5.9 to +33.5 ps
Port registers against the mean            -12.4 to +15.6 ps
SLVT and LVT shares                        0%, 9.33% of 45,963 cells
========================================== ===================

The project's own checks passed on ``eco.def`` and ``eco.v``: floorplan (all
items, with the derivative's targets), clock, SLVT, scan trace and shift of
all 16 chains, the four-state reset test on the patched RTL and the netlist,
and the released bench with the small bit cleared (12 of 12, and 3 of 12
failing on the uncleared cases, as they must). ``make DERIVATIVE=compact
handoff`` built the views of ``views/compact/`` from this layout, and its four
checks passed: the views against the layout, the standalone constraints
against the committed ones, the SS and FF models against flat timing, and
the test top of two copies at SS and FF.

Sign-off
--------

``make DERIVATIVE=compact signoff-run`` passed every item but ``record``,
which asks for a first ``--record`` run of the new configuration. The
``--record`` run that followed on the same layout wrote the configuration's
rows in ``signoff.csv`` and ended::

    SIGNOFF PASS vpc_top_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

DRC ran on 48 of the die's 240 windows and judged no marker; 25,473 markers of 14 rules
that stock blocks also break were left unjudged, against 13 rules on release
1.4's layout. Further draws are in ``runs/d6.rst``.

Release 1.4's 1.066 GHz layout (run k5) against the derivative, sign-off's
figures unless marked (flow):

========================================== ============================ ============================
Figure                                     Release 1.4, 1.066 GHz (k5)  Compact derivative (m3)
========================================== ============================ ============================
Die                                        212.544 x 132.840 um,        190.080 x 118.800 um,
                                           28,234 um2                   22,582 um2
Core                                       210.384 x 130.680 um         187.920 x 116.640 um
Utilization at the start, at the end       47.83%, 54.7%                60.18%, 68.6%
Setup at SS, ``clk`` func                  +36.3 ps                     +71.0 ps
Worst setup path at SS                     ``u_cull.t3_dy1[3]`` to      ``u_stream.u_compress.u_scan``
                                           ``t4_negated_rows[11]``      ``.in_data[0]`` to ``spread[15]``
Setup at SS, shift                         +228.7 ps                    +242.8 ps
Output setup at SS (``tri_valid``)         +217.4 ps                    +167.1 ps
One-cycle file read at SS (flow)           +116.3 ps (r8)               +128.3 ps
Hold at FF, SS                             +5.5 ps, +12.2 ps            +4.6 ps, +22.3 ps
Worst hold at FF                           ``vtx_data[92]`` input       ``idx_data[13]`` input
Hold buffers: ports, SRAMs, scan, other    1,386, 1,160, 9, 351         1,426, 1,877, 9, 267
Placed cells                               46,762                       45,963
Standard-cell area                         7,857 um2                    7,880 um2
SLVT and LVT shares                        0%, 7.82%                    0%, 9.33%
Wire M2, M3, M4 (um)                       53,272, 92,530, 75,691       50,358, 86,489, 77,285
Wire M5, M6, M7 (um)                       55,407, 119,958, 26,350      54,939, 113,177, 29,921
Wire in all, vias                          423,209 um, 508,802          412,169 um, 518,487
Global route overflow                      0                            0
Power at TT, workload                      57.03 mW                     57.05 mW
Internal, switching, leakage               31.13, 7.12, 0.78 mW         31.02, 7.25, 0.78 mW
Clock, sequential, logic, SRAMs            5.45, 10.12, 5.35, 36.11 mW  5.33, 10.10, 5.49, 36.13 mW
Drop on VDD, worst point                   1.606% at ``idx_buf.u_ram0`` 1.262% at ``idx_buf.u_ram0``
                                           (95.6, 22.3 um)              (174.7, 96.9 um)
Drop on VSS, worst point                   1.685% at ``idx_buf.u_ram1`` 1.406% at ``idx_buf.u_ram0``
                                           (120.7, 21.9 um)             (174.7, 96.5 um)
``clk`` insertion and skew at SS           307.9 ps, 41.1 ps            319.1 ps, 50.0 ps
Port registers to the mean                 15.4 ps                      15.7 ps
DRC windows judged                         62 of 308 a draw             48 of 240 a draw, see d6
Router violations, LVS, equivalence        0, match, match              0, match, match
========================================== ============================ ============================

The derivative was placed and repaired whole with the small-triangle
compares, where release 1.4 added them to a finished layout, which is the
likely reason for its better setup; this was not traced path by path. The
drop fell although the logic's current density rose, with the straps at 0.8
of the released pitch, and its worst point moved to the upper index SRAM. The
SRAM inputs took 717 more hold buffers; the SRAMs are clocked 6 to 34 ps
after the registers' mean at SS (the flow's clock report), and release 1.4's
SRAM clock offsets were not read for this comparison.
