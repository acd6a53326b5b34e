Run p3: placement of the fixed RTL
==================================

The RTL of commit ``4ffa3b2`` fixes the vertex port's ready path, the
packer's stall loop and the index bank's change of stream (see the commit
message). It was synthesized and placed from a clean checkout with the flow of
commit ``bc99860`` (``make report``).

============================= ========== ==========
Figure                        p2         p3
============================= ========== ==========
Synthesized cells             37,913     37,487
Registers                     11,030     10,898
Synthesis estimate, clk       -41 ps     -19 ps
Placed cells                  41,450     41,071
WNS at SS (ps)                -11.6      +10.5
TNS at SS (ps)                -17.0      0.0
File read slack (ps)          +104.9     +136.2
Die (um)                      212.976 x  212.544 x
                              133.110    132.840
============================= ========== ==========

Worst paths after detailed placement:

::

    u_stream.u_idx_buf.record_next[36]   +10.5
    u_cull.t3_dy1[23]                    +32.7
    u_cull.t4_product_rows[12]           +35.4
    u_idx_in.ready_q                     +35.4
    u_stream.u_compress.u_packer.d_payload[71]  +36.8

The file read runs through 9 cell inputs and 98.9 um of wire. The discarded
global route uses 15.0% of the tracks with no overflow left, on 525,478 um of
wire. The 10,898 scan flops form 14 chains of 757 to 758 on clk and 2 of 146
to 147 on aclk. The placed netlist is equivalent to the RTL, and the early
sign-off passes lock, placement (taps), constrained, exceptions and sdc.

Setup is met at placement with ideal clocks. The clock tree, hold repair and
routing have not run on this RTL.
