Run p2: placement with the file region at 0.52 of the height
============================================================

The same netlist as p1 with the file region's centre moved to 0.52 of the
die height (a trial at 0.58 gave -23.9 ps).

============ ======= =======
Figure       p1      p2
============ ======= =======
WNS (ps)     -78.1   -11.6
TNS (ps)     -569.7  -17.0
Placed cells 41,377  41,450
============ ======= =======

Die 212.976 x 133.110 um (ratio 1.600), core utilization 47.85% at the
floorplan and 52.46% after detailed placement. The file region is an exclusive
fence of 49.7 x 49.7 um holding 7,011 cells, with the 216 cull operand
registers in a 2.7 um strip on its south side. 11,030 flops were swapped for
scan flops and stitched into 14 chains on clk (766 to 767 flops) and 2 on aclk
(146 and 147). The discarded global route shows no overflow, 15.2% use and
24.4% on M6; 1.2% of the die is above capacity, the worst (119%) over the
north-west corner of index SRAM 1 beside its control pins.

Worst paths:

::

    u_vtx_in.ready_q                 -11.6   vtx_valid input, 11 cells, 112 um
    u_pt.u_stage1.out_data[14]        -2.8   buffers on a 708 um detour
    u_cull.t4_product_sum[29]         -2.6   T3 to T4 multiplier, 15 cells
    u_cull.t7_survive                 +8.2   T6 to T7, 20 cells

The file read (``u_vrf.address`` to ``u_cull.operand2``) has +104.9 ps: 91 ps
clock-to-output, 195 ps of decode, 247 ps in three fan-out buffers (50 ps of
it wire), 202 ps of select and 64 ps of setup, with 139 um of wire.

The vertex port's ready path goes back to the RTL. The pass-through bit is a
placement detour that timing repair after the clock tree is expected to
remove. Not run: clock tree, hold, routing.
