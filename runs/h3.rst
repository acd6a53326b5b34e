Run h3: hold repair of the 1.2 GHz grade in release 1.2
=======================================================

Run h3 traced the hold buffers of release 1.2's grade layout, rebuilt from
commit ``ad4aa79`` with ``make GRADE=1200 eco`` (8 threads). The layout is
run q2's: 46,760 placed cells, 3,505 hold buffers, setup +16.5 ps on the
flow's extraction. Three reports were read: ``make GRADE=1200 hold-report``,
``make GRADE=1200 hold-paths`` on the ECO stage's database and on the clock
tree stage's database (placement estimates), and ``make GRADE=1200
sram-timing`` at SS and FF. ``hold-paths`` traces the worst func-mode hold
path at FF into every end that a hold buffer reaches. Its unpadded arrival
takes off the delay from the first hold buffer's input to the pin after the
last one, and leaves out the lighter load on the driver.

Where the buffers come from
---------------------------

================ ======= =========== =========== ============ ==============
Class            Buffers Padded ends Mean pad    Mean slack   Ends over 20 ps
================ ======= =========== =========== ============ ==============
SRAM inputs      1,855   673         62.1 ps     +46.4 ps     662
Port inputs      1,186   391         42.0 ps     +12.6 ps     43
Scan links       12
Functional       452     482         15.5 ps     +19.7 ps     194
Total            3,505
================ ======= =========== =========== ============ ==============

3,499 of the 3,505 buffers were in the database after the clock tree stage.
Its setup repair inserted 505 of them and its hold repair 2,994, on
placement estimates. The route and ECO stages added 6.

The SRAM inputs are padded far past their need. After repair, every one of
the 679 padded SRAM ends at the clock tree stage met hold by more than 20 ps
on the estimates that the repair itself used (mean +39.4 ps), and 662 of 673
still do on the routed layout. A typical case is bit 71 of the position
write data, which one register drives into ``u_ram1`` and, through an
inverter and three more buffers, into ``u_ram3``::

    fill_odd_data[71]/QN  192.1   5 hold buffers  255.8   inverter  267.1
      -> u_ram1/wd_in[71]                          281.7   slack  +39.5
      -> 3 hold buffers -> u_ram3/wd_in[71]        350.4   slack +105.0

The shared stem pads for the later of the two SRAMs, and the branch into the
other keeps the padding that it got before the stem was padded. Repair never
takes a buffer out again.

The padding is needed at all because the SRAM views ask 50 ps of hold at
every input, and the SRAM clocks come late. Each SRAM hangs on a buffer
beside the nearest leaf buffer, which drives up to 69 um of wire to the
SRAM's 25 fF clock pin. On placement estimates, where the repair ran, the
SRAM clocks came 5.2 to 46.3 ps after the registers' mean at FF; once routed,
-0.2 to +19.6 ps.

========================= ============== ============== ==============
SRAM                      Clock tree, FF Routed, FF     Routed, SS
========================= ============== ============== ==============
``u_idx_buf.u_ram0``      +5.2           -0.2           -2.2
``u_idx_buf.u_ram1``      +14.3          +2.4           -4.4
``u_pos_buf.u_ram0``      +25.7          +12.1          +18.7
``u_pos_buf.u_ram1``      +45.7          +19.5          +25.8
``u_pos_buf.u_ram2``      +46.3          +19.6          +12.9
``u_pos_buf.u_ram3``      +27.6          +12.9          +6.6
========================= ============== ============== ==============

Without the buffers the write data arrive 7 to 28 ps short of the hold
requirement on average (mean unpadded slack per SRAM: ``wd_in`` of
``u_pos_buf.u_ram2`` -28.1 ps, of ``u_idx_buf.u_ram1`` -7.4 ps).

The SRAMs have much room on the other side. At SS the worst setup slack into
any SRAM input is +220.1 ps (``u_pos_buf.u_ram2``, ``addr_in``), and the worst
setup slack of a read path, from an SRAM's clock through ``rd_out``, is
+250.8 ps (``u_pos_buf.u_ram1``). An SRAM clock 40 ps earlier costs its
inputs 40 ps of that and gives its read paths 40 ps.

The port inputs need about 38 ps each. The stream ports' hold budget starts
at the ``clk`` mean with no delay (launch 153.8 ps at FF against a capture of
about 190 ps and 13 ps of hold), and the BUFx2 that repair uses gives 11 to
15 ps at FF, so each port end takes three to five buffers. A port input's
mean slack after padding is +12.6 ps.

The sample of padded ends, with the clock arrivals, the pin's hold time, the
arrival with and without the buffers and the buffer count, is in the report
that ``make GRADE=1200 hold-paths`` writes (``reports/hold_paths.rpt``).
Lines from it::

    end                                 launch  capture  hold  arrival  unpadded  slack buffers
    u_pos_buf.u_ram3.u_ram/wd_in[71]     192.1    194.9  50.5    350.4     219.6  105.0       8
    u_pos_buf.u_ram1.u_ram/wd_in[44]     187.8    201.9  40.2    330.0     219.5   87.9       6
    u_pos_buf.u_ram3.u_ram/wd_in[64]     187.8    194.9  50.5    257.3     218.4   11.9       3
    u_idx_buf.u_ram1.u_ram/wd_in[48]     204.3    183.0  41.0    262.6     229.1   38.6       2
    u_vtx_in.v0_data[14]/D               153.8    190.1  13.2    222.4     165.2   19.1       5
    u_pt.u_stage0.out_data[125]/D        153.8    183.3  14.1    204.0     165.2    6.7       3

Padded SRAM ends by SRAM and pin group, with the buffers on their worst
paths (a buffer on a shared stem counts once for each end)::

    SRAM                  pins     ends  buffers  unpadded
    u_idx_buf.u_ram0      addr_in     7       10       7.9
    u_idx_buf.u_ram0      wd_in      64      158     -15.1
    u_idx_buf.u_ram1      wd_in      64      162      -7.4
    u_pos_buf.u_ram0      wd_in     128      485     -12.8
    u_pos_buf.u_ram1      wd_in     128      524     -16.1
    u_pos_buf.u_ram2      wd_in     128      623     -28.1
    u_pos_buf.u_ram3      wd_in     127      361     -16.4

Fixes decided
-------------

- Clock each SRAM early, by design: the 1.2 GHz grade hangs each SRAM's
  buffer at its clock pin, on the tree net whose arrival puts the SRAM about
  40 ps before the registers' mean at SS (``SRAM_CLOCK_OFFSET``). Unpadded,
  most SRAM inputs then meet hold, and the shared stems need no padding.
- Offer hold repair the kit's delay cells, which give 13 to 37 ps at FF each
  against 11 to 15 for a BUFx2, if a placed and routed trial shows them safe.
- Leave SLVT out of the grade (run r12 met setup without it).

Not done here: the order in which repair pads two ends of a shared stem was
not changed, since it lies inside the router's repair.
