Run n4: SRAMs early without the fence, and hold trimming
========================================================

Run n4 built run n3's SRAM settings on run m3's floorplan and placement,
without the AXI fence. Setup came back to +52.6 ps, and the hold buffers to
687 at ports, 120 at SRAM inputs, 9 on scan links and 299 functional, with
43,530 placed cells. The fence had caused run n2's and run n3's losses. The
SRAMs came 87 to 136 ps before the mean at SS.

The padding was still larger than the routed layout needs: the 125 padded
SRAM inputs kept +79.4 ps on average and 232 of the 306 padded register ends
more than 20 ps. ``flow/trim_hold_buffers.tcl`` was written to take out, in
the ECO stage, each hold buffer whose paths keep 5 ps over the stage's 3 ps
hold margin in every scene without it, where the net that drives it keeps 30
ps of setup over the worst. Run once as an ECO edit on a copy of run n4's
routed layout, it took out 237 of 1,115 buffers, routed 220 nets again with
no router violation and changed no slack figure by more than 0.2 ps (setup
+52.8 ps, hold +3.1 ps at FF). The classes became 667 at ports, 0 at SRAM
inputs, 8 on scan links and 203 functional.

``axi_awaddr`` stays as in run m3 here, so run n5 moved the AXI output
registers to their pins after global placement instead of fencing them. The
run was not signed off.
