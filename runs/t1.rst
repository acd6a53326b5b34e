Run t1: release 1.1 timed against the 1.2 GHz grade
=====================================================

Run t1 timed release 1.1's routed layout (``grid_eco.odb`` with its own
extraction, built again from commit ``869ae7f``) at SS against the grade's
functional constraints, ``constraints/vpc_top_1200.func.sdc``, before any
layout of the grade. It changed nothing in the layout. The command was::

    make endpoint-slack GRADE=1200 ENDPOINT_DB=BUILD/grid_eco/grid_eco.odb

``flow/endpoint_slack.tcl`` lists every setup endpoint with under 100 ps of
slack, one path each, and counts them by path group and by unit. Only SS
setup in the functional mode was timed. Hold does not depend on the period,
and was not timed again.

Endpoints
---------

Each column counts the endpoints below the slack that heads it, in ps.

=================== ======= ======= ========= ===== ===== ===== ===== ===== ===== ===== =====
Group or unit       Worst   Failing TNS       <-80  <-60  <-40  <-20  <0    <20   <50   <100
=================== ======= ======= ========= ===== ===== ===== ===== ===== ===== ===== =====
clk                 -82.7   308     -7,547.2  1     17    57    149   308   481   939   2,099
inputs              -0.6    1       -0.6      0     0     0     0     1     4     7     17
u_cull              -82.7   221     -6,417.0  1     17    55    135   221   298   433   590
u_idx_in            -59.5   2       -88.2     0     0     1     2     2     4     8     10
u_quant             -56.4   4       -137.8    0     0     1     3     4     6     10    19
u_batch             -39.0   5       -152.8    0     0     0     4     5     19    41    54
u_stream.u_idx_buf  -33.2   5       -99.8     0     0     0     3     5     6     9     14
u_stream.u_compress -32.8   63      -598.0    0     0     0     2     63    127   247   556
u_stream.u_drain    -11.9   5       -26.0     0     0     0     0     5     13    38    164
u_tri_out           -9.6    3       -27.7     0     0     0     0     3     6     12    20
u_vtx_in            -0.6    1       -0.6      0     0     0     0     1     5     11    107
u_vrf               +4.1    0       0         0     0     0     0     0     1     137   531
=================== ======= ======= ========= ===== ===== ===== ===== ===== ===== ===== =====

No output, ``aclk`` endpoint or crossing comes within 100 ps of its limit.
The crossings' ``set_max_delay`` of 0.833 ns leaves 119.5 ps on the worst
one.

The file read
-------------

The one-cycle read still meets the grade on release 1.1's layout, with
+14.5 ps on the worst of the 216 cull operand registers::

      slack  in wire um start -> end
       14.5  11   169.2 u_vrf.address[52]$_DFF_P_/QN -> u_cull.operand2[33]$_DFF_P_/D
       14.6  10    54.9 u_vrf.address[45]$_DFF_P_/QN -> u_cull.operand2[21]$_DFF_P_/D
       14.8  11    98.8 u_vrf.address[57]$_DFF_P_/QN -> u_cull.operand2[25]$_DFF_P_/D

Its slack went from +116.3 ps (run r8, 0.938 ns) to +14.5 ps, the 101.8 ps
that the shorter period and smaller uncertainty take, so the read is as fast
as before and has little in hand.

Cause
-----

Nearly three quarters of the failing endpoints, and all of the worst, are in
the cull unit's multiplier stage T4, from the T3 edge differences to the
Booth rows. The worst path runs through 11 cells and 14.4 um of wire, so the
wire is not the cause::

    u_cull.t3_dy1[2]/QN   393.8    OR2x2 L, INVx1 L, AO32x2 L
    u_cull._09386_/Y      575.5    AO32x1 R, XOR2x2 R
    u_cull._09388_/SN     736.3    FAx1 R
    u_cull._09397_/SN     852.0    FAx1 R
    u_cull._09398_/SN     968.9    FAx1 R
    u_cull._09399_/SN    1086.0    FAx1 R
    t4_negated_rows[10]/D 1142.7   XNOR2x1 R, setup -82.7 ps

Four RVT full adders in a row take 453 ps of it. The kit has the full adder
in one drive strength only, so sizing cannot speed it, and the placement and
the floorplan hold the path's cells within 15 um already. The compressor's
width and delta adders (``u_compress``, 63 endpoints), the quantizer, the
index port and the batch control fail the same way, on short paths of RVT
adders and complex gates.

Decision
--------

- Give timing repair the kit's SLVT cells beside RVT and LVT for the grade,
  so that it can swap the Vt of the adders and gates on these paths. The
  requirement caps SLVT at 25% of the cells, and ``tests/slvt/slvt_share.py``
  counts it on the grade's layout. 2,099 endpoints lie under 100 ps, so the
  swap is expected to stay far below the cap.
- Keep the floorplan, the file region and the cull operand registers as they
  are. The read meets with 14.5 ps, and Vt swaps on its read selection cells
  can add margin without moving the fence.
- Keep the synthesized netlist of the 1.066 GHz grade, so that both grades
  come from one netlist. Synthesis maps the same adders at a shorter period,
  and the paths above show that the cells, not their structure, bind.
- Draw release 1.1's straps beside the SRAMs in the floorplan's grid stage
  (``flow/pdn.tcl`` with ``flow/sram_straps.tcl``), which a test of the grid
  stage of the grade showed giving the same 23 straps, 2,960 via stacks and
  144 vias to M6 as the ECO.

The grade's first layout, run q1, follows from these.
