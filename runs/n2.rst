Run n2: SRAMs 90 ps early and a fence for the AXI outputs
=========================================================

Run n2 aimed the SRAM clocks at 90 ps before the registers' mean
(``SRAM_CLOCK_OFFSET = -90``), still from buffers at the SRAM clock pins, and
fenced the 196 registers that drive the AXI outputs in an INCLUSIVE region of
11.0 x 17.3 um in the south-east corner of the core, by their pins. The new
region changed the floorplan, so the layout was built again from placement.

The SRAMs came 69 to 95 ps before the mean at SS and padding at their inputs
fell to 19 buffers. ``axi_awaddr[19]`` reached its pin at 375.5 ps at SS on
the flow's extraction, against 504.5 ps in run m3 and 356.9 ps in run k5,
with its register 8 um from the pin. But two other classes grew and setup
fell:

================== ======= ======= =======
Figure             m3      n1      n2
================== ======= ======= =======
Setup, flow (ps)   +64.0   +55.3   +6.9
Hold buffers, port 1,426   708     735
SRAM               1,877   337     19
Scan               9       9       18
Functional         267     274     654
Placed cells       45,963  43,701  43,663
================== ======= ======= =======

The new worst setup end, ``u_stream.u_compress.u_scan.next_slot[35]`` (+6.9
ps), lies in the compressor, far from the fence. Its path carries two delay
cells (31.5 and 53.9 ps at SS) that pad a hold path from ``u_vtx_in.v1_base``
which kept +39.6 ps at FF on the routed layout, so it had not needed them.
With setup this tight on the global routes, that stage's repair resized 2,200
cells to faster ones and then padded 133 hold ends, 335 buffers that the
routed layout mostly does not need (mean slack of the padded register ends
+29.3 ps). The fence changed the whole placement, and this one served the
compressor worse.

All six SRAMs also hung on two tree nets one level above the leaves, with
wires of 19 to 87 um to buffers at their pins. On ``clknet_leaf_2_clk`` three
such wires added 59.6 fF, and the net's buffer took 71.9 ps at SS against 40
to 46 for its peers, which made every register under it later. Run n3 put
each SRAM's buffer beside the driver of its net instead. The run was not
signed off.
