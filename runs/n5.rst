Run n5: release 1.6's compact derivative
========================================

Run n5 built the compact derivative from placement on with every fix of runs
n1 to n4: the SRAMs clocked about 90 ps before the registers' mean from
buffers beside their tree taps, the kit's delay cells for hold repair, the
AXI output registers and the cells between them and their pins moved to the
rows of their pins after global placement (195 registers and 230 other
cells; the walk of three cells missed ``axi_awvalid``, four cells back), and the ECO stage's
``flow/trim_hold_buffers.tcl`` ahead of its padding and repair. The
floorplan is run m3's, and so are the outline, the SRAM arrangement, the file
fence and every pin: ``views/compact/vpc_top.pins`` and the LEF are release
1.5's byte for byte. Its layout is the one that release 1.6 signs off.

Flow
----

The route stage read setup +42.1 ps and hold -0.9 ps at FF on the extracted
routes. The ECO stage took out 260 of 1,057 hold buffers, added four
(hold misses at FF and in shift mode), routed 263 nets again with no router
violation and ended with setup +42.1 ps and hold +3.1 ps, with 43,369 placed
cells. ``axi_awaddr[19]`` reaches its pin at 362.1 ps at SS on the flow's
extraction, against 504.5 ps in run m3 and 356.9 ps in run k5, from a
register 6.5 um from its pin.

Sign-off
--------

``make DERIVATIVE=compact signoff-compact SIGNOFF_FLAGS=--record`` passed
every item and every own check, and wrote the configuration's rows in
``signoff.csv``::

    SIGNOFF PASS vpc_top_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff-compact: SIGNOFF PASS and every own check passed

The views of ``views/compact/`` were built from this layout first, with the
four hand-off checks passing.

========================================== ====================== ======================
Figure                                     Run m3 (release 1.5)   Run n5 (release 1.6)
========================================== ====================== ======================
Hold buffers: ports, SRAMs, scan, other    1,426, 1,877, 9, 267   675, 0, 16, 106
SRAM clocks from the mean at SS            +5.9 to +33.5 ps       -93.9 to -145.4 ps
SRAM clocks from the mean at FF            +5.5 to +33.4 ps       -41.7 to -72.9 ps
Setup, func SS                             +71.0 ps               +49.0 ps
One-cycle file read at SS (flow)           +128.3 ps              +118.8 ps
Worst SRAM input setup at SS (flow)        +186.1 ps              +149.7 ps
Worst SRAM read setup at SS (flow)         +369.5 ps              +477.4 ps
Hold at FF, SS                             +4.6, +22.3 ps         +7.6, +15.8 ps
Shift setup at SS                          +242.8 ps              +253.1 ps
``axi_awaddr[19]`` clock-to-output, SS     460.3 ps               315.6 ps (k5: 321.0)
Placed cells                               45,963                 43,369
Standard-cell area                         7,880 um2              7,696 um2
SLVT and LVT shares                        0%, 9.33%              0%, 9.58%
Power at TT, patched workload              57.05 mW               56.74 mW
Leakage at TT                              n/a                    0.78 mW
Drop, VDD and VSS                          1.262%, 1.406%         1.258%, 1.398%
``clk`` insertion and skew at SS           319.1, 50.0 ps         311.5, 39.8 ps
Port registers from the mean               15.6 ps                20.7 ps
========================================== ====================== ======================

The clock-to-output figures are the Liberty views' at SS and 4 fF, the
largest of rise and fall; every ``axi_awaddr`` bit is within 12.1 ps of run
k5's (``axi_awaddr[18]``, 329.6 against 317.4 ps). The drop's worst points
are the index SRAMs (174.68, 50.54) on VDD and (174.68, 96.48) on VSS.

Misses and what was not checked
-------------------------------

The hold buffer classes count the repair's buffers (``hold*``). The ECO
stage's four pad buffers (``pad_hold``) come on top, two of them on scan
links, so with them the scan links take 18; run m3's three pad buffers, one on
a scan link, were left out of its figures in the same way.

The scan links take 16 hold buffers against 9 in run m3, over the bound of 5%
above it. Each of the 16 is needed on the routed layout: without it a link
keeps less than 8 ps of hold at FF, and 10 of them would miss the ECO
stage's 3 ps margin. Run n4, whose
placement was run m3's, had 9 (8 after trimming), so the seven come with the changed placement,
most likely through the chains' order by location, which the moved AXI
registers change. This was not traced further.
The AXI fix was kept, and the scan class stays a listed miss.

The default DRC draw marked 11 markers of the stock rule ``GATE.S.1`` at one
single-site filler in the row at y = 72.63 um (x = 174.025 to 174.113 um),
the same pattern that run h4 traced. Sign-off does not judge that rule.
