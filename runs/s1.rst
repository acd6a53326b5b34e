Run s1: first synthesis and the choice of VRF_DEPTH
===================================================

The full RTL of commit ``e23755b`` was synthesized at SS with RVT and LVT
cells, at ``VRF_DEPTH`` 24, 32 and 40 (``make synth VRF_DEPTH=N``).

========= ======== ==========
VRF_DEPTH Cells    Difference
========= ======== ==========
24        36,001
32        37,913   +1,912
40        40,279   +2,366
========= ======== ==========

One entry costs 240 to 300 cells, less than the 360 that the plan expected,
because the four read selects share their decode. At depth 32 the design has
11,030 flops, 76 clock gates and 6,188 um2 of standard cells. Placement (run
p2) adds about 3,500 cells of repair buffers. The clock tree (about 700
cells), hold buffers at the 700 SRAM inputs (about 3,500) and further hold and
timing repair (1,500 to 4,000) are expected to bring depth 32 to 47,000 to
50,000 placed cells, nearest the planned 48,000. These additions are
estimates, not measurements. ``VRF_DEPTH`` stays at 32.

Synthesis's own layout estimate missed clk by 41 ps on ``vtx_valid`` to
``u_vtx_in.ready_q``: the 420 ps input budget leaves about 480 ps, and the
ready logic was 15 gates deep. The quantizer's output registers drove the
file's write data with 32 loads each (-161 ps with ideal wires and no
buffers). Both went back to the RTL.

Per unit, in cells: ``u_vrf`` 7,010, ``u_cull`` 6,720, ``u_stream.u_compress``
6,182, ``u_stream.u_cdc`` 5,030, ``u_stream.u_drain`` 2,648, ``u_batch`` 1,954,
``u_stream.u_axi`` 1,643, ``u_stream.u_idx_buf`` 1,125, ``u_tri_out`` 1,091,
``u_pt`` 776, ``u_vtx_in`` 633, ``u_quant`` 566, ``u_idx_in`` 387, and glue.

The synthesized netlist was proved equal to the RTL by the equivalence check
(``make equiv``), with ``scan_en`` held at 0.
