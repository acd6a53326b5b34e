Run u1: the 1.2 GHz grade with early SRAM clocks and delay cells
================================================================

Run u1 built the 1.2 GHz grade from commit ``ad22bad`` with ``make
GRADE=1200 eco`` (8 threads) and then ``make GRADE=1200 gds signoff-grade``.
It is the first layout of the fixes that run h3 decided: the grade is built
from RVT and LVT cells alone, each SRAM's clock buffer stands at the SRAM's
clock pin on the tree net that brings it nearest 40 ps before the registers'
mean at SS, and hold repair may use the kit's delay cells HB1xp67 to HB4xp67.
It is also the placed and routed trial of those cells in the design itself.

The first try of the clock taps, at commit ``a851932``, estimated the wire
from the tap to the SRAM once and put the SRAMs 7 ps before to 26 ps after
the mean on placement estimates. It was stopped at the clock tree stage, and
``ad22bad`` tries each level of the tree in turn and keeps the nearest.

Clock tree stage
----------------

Each SRAM's tap, tried from the leaf's input net upwards on placement
estimates at SS (the registers' mean 341.8 ps), with the chosen level::

    u_idx_buf.u_ram0   -7.0  -66.5*  -121.0 ...
    u_idx_buf.u_ram1  +11.2  -71.2*  -116.7 ...
    u_pos_buf.u_ram0  +10.3  -48.9*  -105.6 ...
    u_pos_buf.u_ram1  +31.2  -34.7*   -96.7 ...
    u_pos_buf.u_ram2  +22.4  -29.3*  -106.6 ...
    u_pos_buf.u_ram3  +34.1  -26.2*  -111.2 ...

One tree level is about 60 ps, so the taps land 25 to 70 ps early, around the
40 ps asked. Hold repair at the clock tree stage then found 372 failing ends
and inserted 1,080 buffers, against 2,994 in release 1.2 (run h3), and
setup repair 17 more, against 505. 119 SRAM ends were padded, against 679.

Routing and sign-off
--------------------

Global route repair added 256 hold buffers. Detailed routing ended with 0
violations, and the ECO stage found nothing to repair at its margins (setup
+15.1 ps at SS, hold +6.2 ps at FF on its own extraction).

Sign-off (``signoff run signoff/vpc_top_1200.toml``) passed every check but
two: ``rebuilt``, because the committed views are still release 1.2's, and
``record``, because the figures differ from release 1.2's rows in
``runs/signoff.csv``. Both are expected before the views and the record are
refreshed. DRC passed with 0 judged markers, and LVS and equivalence
matched. Lines from the report::

    PASS  slack        36 of 36 items passed, 287 s
    PASS  drc          3 of 3 items passed, 529 s
    PASS  lvs          7 of 7 items passed, 243 s
    figures: ... cell_area_um2=7655.8 ... power_mw=61.009 period_ns=0.833
      setup_slack_ns=0.029963 hold_slack_ns=0.003051 ...
    SIGNOFF FAIL vpc_top_1200 (not signed off): 28 passed; failed: rebuilt, record

Hold at FF is +3.1 ps, 2.8 ps under the grade's +5.9 ps of release 1.2. The
worst ends are stream inputs into ``u_idx_in``::

    idx_data[14] -> u_idx_in.t0_indices[14]/D   +3.1 ps (sign-off)   +6.2 ps (ECO stage)
    idx_data[15] -> u_idx_in.t0_indices[15]/D   +4.3 ps              +7.9 ps
    idx_data[4]  -> u_idx_in.t0_indices[4]/D    +5.1 ps              +9.2 ps

Sign-off counts the stream inputs' hold budget from the clock pin of
``u_idx_buf.bank_base[7]``, and the flow from another register near its own
FF mean, so sign-off reads these paths 3.1 to 4.1 ps lower. The ECO stage
repairs to 3 ps and so left them. The grade's ECO hold margin becomes 9 ps
(commit ``7da5102``), which pads the few ends under 9 ps on the stage's
extraction and leaves the rest of the repair as it is (run u2).

The SRAM clocks once routed, with the worst slack on each side
(``make GRADE=1200 sram-timing``; the input columns are the worst over
``addr_in``, ``wd_in``, ``we_in`` and ``ce_in``)::

    SRAM               SS arrival  SS offset  FF offset  input setup SS  input hold FF  read setup SS  read hold FF
    u_idx_buf.u_ram0   242.0       -62.4      -33.2      +288.2          +28.8          +359.1         +186.9
    u_idx_buf.u_ram1   236.0       -68.4      -35.0      +241.4          +39.2          +366.3         +188.4
    u_pos_buf.u_ram0   261.9       -42.5      -16.0      +208.4          +14.1          +307.8         +191.1
    u_pos_buf.u_ram1   263.2       -41.2      -14.8      +201.1          +10.6          +308.6         +189.9
    u_pos_buf.u_ram2   269.9       -34.5      -11.1      +242.7          +18.0          +373.3         +193.7
    u_pos_buf.u_ram3   268.6       -35.8      -12.4      +201.9          +19.7          +370.8         +192.6

The delay cells
---------------

Hold repair used 1,320 delay cells of the 1,353 hold buffers (687 HB1xp67,
275 HB2xp67, 309 HB3xp67 and 49 HB4xp67, all RVT), and 18 other buffers
were resized to delay cells during hold repair. Repair chose no LVT delay
cell. The router found access to every pin and ended with no violation,
sign-off's routing check found no marker, and its DRC draw judged no marker.
The platform bars the fractional-drive cells for pin access, and in this
layout pin access was no problem for these four cells. A separate trial of
all eight cells is recorded in ``runs/c1.rst``.

================================ =============== =============== ==========
Figure                           Release 1.2     Run u1          Target
================================ =============== =============== ==========
Hold buffers, SRAM inputs        1,855           127             900
Hold buffers, port inputs        1,186           728
Hold buffers, scan links         12              11
Hold buffers, functional         452             487
Hold buffers, all                3,505           1,353           2,400
Their area                       292.2 um2       94.8 um2
SLVT share                       4.61%           0%              0%
LVT share                        13.30%          17.05%
Placed cells                     46,760          44,623
Standard-cell area               7,819 um2       7,655.8 um2     below
Leakage at TT                    0.814 mW        0.789 mW        below
Power at TT                      61.91 mW        61.01 mW        below
Hold at FF, sign-off             +5.9 ps         +3.1 ps         +4.9 ps
Hold at SS, sign-off             +6.8 ps         +12.6 ps        +4.9 ps
Setup, func SS, sign-off         +25.8 ps        +30.0 ps        0
================================ =============== =============== ==========

Not done in this run: the DRC draws beyond sign-off's own, the hand-off
views, and the damaged-input checks.
