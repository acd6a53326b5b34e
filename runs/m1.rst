Run m1: first floorplan of the compact derivative
=================================================

Run m1 built the compact derivative (``make DERIVATIVE=compact eco gds``,
8 threads) from the first version of its floorplan: the index SRAMs stacked
in a column of their own by a 5.6 um east strip, the four position SRAM
columns west of it, the file fence at 67% (47.52 um), the west pass-through
column 2.16 um wide and the AXI pins four M4 tracks (0.192 um) apart. It
reached the routed layout and stopped in the timing ECO.

The first placement stopped in ``place.tcl``: the bus valid's first-stage
register, whose input comes through a reset gate and so is not held in the row
of its pin, was left between rows by global placement, and the repeaters of
its net were then moved to a row that does not exist. ``line_up_repeaters``
now takes the nearest row. The released layouts never met this, since their
valid net had no repeater, and their placement is unchanged.

Placement and global route
--------------------------

The floorplan started at 60.18% in a die of 190.080 x 118.800 um (22,582
um2). Detailed placement reached 65.86% with 40,751 cells and met setup with
+11.8 ps on ideal clocks. Global routing first overflowed 6,382 tracks on
2,694 gcell edges and ended with none, at 20.3% of the tracks used. The
picture of the placement showed the file fence west of the SRAM channels, the
strip under the SRAMs full of the drain, crossing and AXI manager, and the
channels nearly empty.

Route and ECO
-------------

After the tree and routing, the route stage read setup +29.3 ps and hold -7.4
ps at SS on the extracted routes, with 45,858 placed cells (68.66%), no
router violation and no antenna. The ECO stage found 59 hold ends and placed
two buffers before the repair stopped (``No room was found in the rows for
more hold cells``), and the stage stopped::

    still misses: hold -2.3 ps, func ss
    still misses: hold -6.7 ps, func ff
    still misses: hold 1.1 ps, shift ss
    still misses: hold -2.8 ps, shift ff

The misses were read path by path at FF:

========================================== ========= ======================================
End                                        Slack ps  Cause
========================================== ========= ======================================
``u_vrf.g_entry[26].data[63]`` SI          -7.4      chain head 138 um from ``scan_in[7]``,
                                                     inside the file fence
``u_vrf.g_entry[2].data[10]`` SI           -6.7      chain head 127 um from ``scan_in[8]``,
                                                     in the middle of the fence
``u_rst_aclk.u_sync.stage1`` D             -6.0      ``aresetn`` input
``u_pt.u_stage0.out_data[*]`` D            0.2 to 2  bus inputs, under the 3 ps margin
========================================== ========= ======================================

The file fence held 69.5% of cells after routing (63.9% in release 1.4's
layout), and the west pass-through column 99.1%, 770 of its 1,194 cells being
hold buffers of the bus inputs, so the repair found no free site near these
ends. The SRAM channels were 2% to 8% full. Release 1.4's layout also starts
chains on the file's flops far from their scan inputs, so the chain order was
not the cause.

Fix
---

Run m2 sizes the file fence at 65% as in the released floorplan (49.68 um),
which the logic west of the channels still holds once the fence keeps 1.08 um
from the west column instead of being centred, and widens the west column for
three BUFx2 a bit to 3.08 um. It also puts the AXI pins two tracks apart
(review finding C1).
