Run h4: hold padding, AXI outputs and DRC markers of the compact derivative
===========================================================================

Run h4 traced three figures of release 1.5's compact derivative (run m3) and
changed nothing. It read the layout that release run r16 rebuilt byte for
byte from commit ``adfe951``, and compared it with run k5's layout of the
1.066 GHz grade (release 1.4), rebuilt by the same run. The reports are
``make DERIVATIVE=compact hold-report hold-paths sram-timing`` and ``make
DERIVATIVE=compact port-path PORT='axi_awaddr[19]' CORNER=SS`` on the ECO
stage's database with its own extraction, ``sram-timing`` once more on the
clock tree stage's database (placement estimates), the same reports of k5's
layout with ``HOLD_STAGE=small_cull``, and the DRC markers of sign-off and of
the 37 draws of run d6. ``hold-paths`` now also counts the buffers that reach
each SRAM pin group, and ``port-path`` is new.

SRAM input hold
---------------

=============== ======= ======= ============
Hold buffers    m3      k5      u2 (grade)
=============== ======= ======= ============
Port inputs     1,426   1,386   n/a
SRAM inputs     1,877   1,160   127
Scan links      9       9       n/a
Functional      267     351     n/a
Total           3,579   2,906   n/a
=============== ======= ======= ============

The SRAM views ask 50 ps of hold at every input, so with the 8 ps uncertainty
a write datum must arrive 58 ps after its SRAM's clock. Run m3 clocks its
SRAMs from a buffer beside the nearest leaf buffer, as the 1.066 GHz grade
does, and they come after the registers' mean at both corners:

========================= ========== ========== ========== ========== ===========
SRAM                      m3, SS     m3, FF     m3, FF est k5, SS     k5, FF
========================= ========== ========== ========== ========== ===========
``u_idx_buf.u_ram0``      +20.5      +20.0      +29.3      +11.3      +7.6
``u_idx_buf.u_ram1``      +5.9       +5.5       +5.5       +9.2       +9.0
``u_pos_buf.u_ram0``      +8.0       +14.1      +22.3      +11.7      +12.4
``u_pos_buf.u_ram1``      +14.2      +20.7      +41.2      +19.0      +20.0
``u_pos_buf.u_ram2``      +33.5      +33.4      +68.0      +10.4      +15.5
``u_pos_buf.u_ram3``      +25.5      +25.6      +46.7      +4.7       +9.4
========================= ========== ========== ========== ========== ===========

Arrivals are in ps from the registers' mean, "est" on placement estimates at
the clock tree stage, where the hold repair placed nearly all of the buffers.
There the SRAM clocks came up to 68 ps after the mean, and the worst SRAM
input read -79.4 ps (``u_pos_buf.u_ram2/wd_in[124]``). Once routed, they come
5.5 to 33.4 ps after it, so the padding outgrew the need, as run h3 found in
the 1.2 GHz grade:

================= ===== ============= ========== ================
Padded ends       Ends  Mean padding  Mean slack Ends over 20 ps
================= ===== ============= ========== ================
SRAM inputs       671   77.2 ps       +54.7 ps   663
Port inputs       420   46.8 ps       +14.3 ps   72
Between registers 277   14.1 ps       +21.3 ps   181
================= ===== ============= ========== ================

The write data take nearly all of it. The four position SRAMs share one write
bus and the two index SRAMs another, so a buffer on a shared stem reaches
several SRAMs, and the columns below count such a buffer once for each.

========================= ============ ===== ============= ===============
SRAM                      Pins         Ends  Buffers       Mean unpadded
                                             reaching      slack (ps)
========================= ============ ===== ============= ===============
``u_idx_buf.u_ram0``      ``wd_in``    63    211           -31.6
``u_idx_buf.u_ram1``      ``wd_in``    63    201           -15.9
``u_pos_buf.u_ram0``      ``wd_in``    128   771           -18.0
``u_pos_buf.u_ram1``      ``wd_in``    128   407           -17.3
``u_pos_buf.u_ram2``      ``wd_in``    128   846           -37.7
``u_pos_buf.u_ram3``      ``wd_in``    128   411           -23.0
all SRAMs                 ``addr_in``  27    123           -12.0 to +22.8
all SRAMs                 others       8     29            +3.2 to +32.4
========================= ============ ===== ============= ===============

1,877 distinct buffers reach an SRAM input, against 1,160 in run k5, where
the SRAMs came 4.7 to 19.0 ps after the mean at SS and the write data fell
short by -11.7 to +2.8 ps on average. The later the SRAM, the more padding:
``u_pos_buf.u_ram2``, 33 ps after the mean, takes the most.

The SRAMs have room on the other side. The worst setup slack into any SRAM
input at SS is +186.1 ps (``u_pos_buf.u_ram2``, ``ce_in``), and the read
paths out of them keep +369.5 ps or more, so an earlier SRAM clock costs
nothing that binds. At 1.066 GHz the period is 105 ps longer than the 1.2 GHz
grade's, so the derivative can take a window earlier than the grade's
(25 to 75 ps before the mean at SS), which its tree steps of about 60 ps
leave uneven at the grade's -40 ps target (run n1).

AXI write address clock-to-output
---------------------------------

The latest path to ``axi_awaddr[19]`` at SS on each layout's own extraction
(ps):

==================================== ========= ========= =======
Stage                                m3        k5        Change
==================================== ========= ========= =======
``aclk`` to the register's clock pin 206.5     198.1     +8.4
Register clock to QN                 141.8     93.4      +48.4
Wire to the inverter                 4.1       0.2       +3.9
Inverter                             78.3      22.2      +56.1
Wire to the port buffer              6.8       0.1       +6.7
Port buffer                          66.4      42.6      +23.8
Wire to the pin                      0.5       0.4       +0.1
Arrival at the pin                   504.5     356.9     +147.6
==================================== ========= ========= =======

In run k5 the register sits 5.5 um from its pin. In run m3 it sits at
(110.2, 13.5) um, 80 um west of its pin at (190.0, 19.4), and so do 35 of the
40 write address registers (x from 110 to 130 um). The register drives
8.8 fF over 34 um to an inverter at x = 144 um, which drives 11.1 fF over
44 um to the port buffer at the pin, and the slow edges that this gives
lengthen every stage. The clock adds only 8.4 ps.

The cause is the derivative's floorplan. The AXI manager, the crossing and the
drain share the strip of rows under the SRAMs, and the placer drew the write
address registers towards the crossing's read side, which feeds them, at
the middle of the strip. In the released floorplan the same registers sit
in the east strip by the AXI pins. The write data registers moved in part
(``axi_wdata[68]`` +137.0 ps in the Liberty view). The fix is to hold the
registers that drive the AXI outputs by their pins.

The extra DRC rule
------------------

The fourteenth stock rule is ``GATE.S.1`` (gate pitch exactly 54 nm). Sign-off
marked 22 markers of it in one window of run m3, and of the 37 draws of run
d6 only those that drew the same window (seeds 22, 28 and 36) marked it, with
the same 22 markers. Release run r16's sign-off of the other five layouts
marked none, nor did the 30 draws of run d4 (the 1.2 GHz grade) whose
markers are still on the build machine. The markers lie at two places in the row at y = 72.63 um, at
x = 172.675 to 172.763 um and 174.565 to 174.653 um. Each is a single-site
FILLERxp5 between two cells that timing repair placed (``rebuffer1799`` and
``rebuffer1783``, both BUFx2, and ``rebuffer1784`` with an INVx1).

The kit draws the gate of FILLERxp5 from -0.005 to 0.275 um, and the gates of
BUFx2 and INVx1 to 0.2755 um. In a flipped row the neighbours' gates
therefore reach 0.5 nm further down than the filler's. Over that sliver the
neighbours' gates face each other 88 nm apart with nothing between, and the
rule reports the whole gap. The markers come from the kit's cells and
where single-site gaps fall, not from the floorplan, and the rule is one of
those that sign-off leaves unjudged because stock blocks break it too. A new
placement moves the gaps, so the new layout's draws are read for the rule
again.
