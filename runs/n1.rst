Run n1: the 1.2 GHz grade's SRAM clock window on the compact derivative
=======================================================================

Run n1 rebuilt the compact derivative of release 1.5 from its clock tree on
with the 1.2 GHz grade's SRAM settings, to test the first fix of run h4: each
SRAM on a buffer at its clock pin, hung on the tree net that brings it nearest
40 ps before the registers' mean at SS (``SRAM_CLOCK_OFFSET = -40``), and the
kit's delay cells HB1xp67 to HB4xp67 offered to hold repair. The floorplan and
placement were run m3's, unchanged. It reached GDS in 6 minutes on 8 threads.

The tree steps made the window uneven. On placement estimates the leaf-level
taps came 45 to 58 ps before the mean, but once routed the SRAMs came 24 to
44 ps before it at SS and 5 to 18 ps at FF:

========================= ========= ========= ================= =============
SRAM                      SS (ps)   FF (ps)   Padded ``wd_in``  Buffers
========================= ========= ========= ================= =============
``u_idx_buf.u_ram0``      -28.5     -8.5      58                70
``u_idx_buf.u_ram1``      -38.3     -18.3     58                60
``u_pos_buf.u_ram0``      -44.3     -18.2     52                56
``u_pos_buf.u_ram1``      -42.8     -16.8     2                 2
``u_pos_buf.u_ram2``      -24.4     -4.7      125               151
``u_pos_buf.u_ram3``      -25.7     -5.8      68                76
========================= ========= ========= ================= =============

The buffers column counts those on each group's worst paths, so a buffer on
the shared write bus counts for each SRAM it reaches. The SRAM inputs took
337 hold buffers in all (run m3: 1,877), the ports 708, the scan links 9 and
the rest 274. Setup was +55.3 ps and hold +4.4 ps at FF on the flow's
extraction, with 43,701 placed cells. The worst setup into an SRAM input at
SS was +216.8 ps (``u_pos_buf.u_ram2``, ``addr_in``).

An SRAM at 40 ps before the mean at SS still needs padding on about half of
its write data, and the next tree level up lies 50 to 60 ps earlier, so run
n2 aimed at 90 ps, which the SRAM inputs' setup pays for at 1.066 GHz. The
run was not signed off, and ``axi_awaddr`` was left as in run m3.
