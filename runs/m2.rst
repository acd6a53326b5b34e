Run m2: second floorplan of the compact derivative
==================================================

Run m2 built the compact derivative with the fixes of run m1: the file fence
at 65% (49.68 um) kept 1.08 um east of the west pass-through column, that
column widened to 3.08 um for the hold buffers of the bus inputs, and the AXI
pins two M4 tracks apart (review finding C1). It reached GDS, and
``make DERIVATIVE=compact signoff-run`` judged it. Its views were built with
``make DERIVATIVE=compact handoff`` (every check passed) but not committed.

Flow
----

Placement reached 65.83% with 40,700 cells. Global routing overflowed 5,323
tracks on its first routes and none at the end, with 20.4% of the tracks used
and M6 the fullest layer (33.8%). Its tightest area was at the foot of the
second position SRAM (104.9, 30.8 um), where the read data come down into the
drain's strip: 117% of what detailed routing can fill, over 1.9% of the die.
The route stage read setup +6.8 ps and hold +3.3 ps at SS and FF on the
extracted routes, with 47,314 placed cells and no router violation, so the
ECO stage had nothing to repair. The worst setup end was ``u_idx_in.ready_q``
(+6.8 ps), the index port's ready. ``make endpoint-slack`` read the one-cycle
file read at +101.0 ps, from ``u_vrf.address[43]`` to ``u_cull.operand2[11]``
through 12 cells and 63 um of wire, with no operand register under 100 ps.

Sign-off
--------

27 items passed: the slack in both modes and corners (setup +7.0 ps at SS,
hold +8.3 ps at FF and +28.6 at SS), equivalence, the bench with its rates of
1000 per mille, DRC on 48 of the 240 windows, LVS, the drop (1.509% on the
worse rail) and the goals (die 22,582 um2). Three failed::

    FAIL  clocks       14 of 16 items passed, 1043 s
      fail port_skew/func/SS/clk: 0.065859 ns (at most 0.0469),
        u_pt.u_stage0.out_data[154]$_DFF_P_/CLK at 0.3804, mean 0.3145; 160 of 828 port registers over
    FAIL  rebuilt      (the views of views/compact/ were not yet committed)
    ERROR record       runs/signoff.csv has no row for vpc_top_compact

The late port registers are the bus's first stage. Its gated tree runs from
the stage's clock gate at 251 ps through a root buffer (303 ps) and eight
buffers (340 ps) to eight leaf buffers at 386 to 404 ps. Four of the leaves
sat at 31 to 34 um high while their registers span 27 to 76 um, because the
1.08 um between the column and the file fence cannot hold a BUFx16f (1.19 um
wide), so legalization put them below the fence. Their leaf wires of up to
43 um made the column 66 ps late.

Fix
---

Run m3 keeps 2.16 um between the west column and the file fence, so that the
leaf buffers can stand beside their registers. The fence then abuts the first
SRAM channel's keep-out within 1.0 um, which is soft.

Other figures of the run: 4,950 hold buffers (2,339 at ports, 2,136 at SRAM
inputs, 456 functional, 19 scan), power 58.12 mW at TT, clock insertion
314.5 ps and skew 87.6 ps at SS.
