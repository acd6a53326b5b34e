Run u2: release 1.3's layout of the 1.2 GHz grade
=================================================

Run u2 built the 1.2 GHz grade from commit ``7da5102`` with ``make
GRADE=1200 eco gds`` (8 threads), then ``make GRADE=1200 signoff-grade
SIGNOFF_FLAGS=--record`` and, at commit ``f804e6e``, ``make GRADE=1200
handoff views hold-report sram-timing endpoint-slack hold-paths``. It is run
u1 with the grade's ECO hold margin raised from 3 to 9 ps. Up to the routed
database it is u1's layout byte for byte (``cts.def`` compared). The ECO
stage then padded the ends under 9 ps on its own extraction with 4 buffers
and resized one cell, and hold at FF went from +6.2 to +9.1 ps there::

    ECO of vpc_top: repaired, 4 cells added, 1 resized, 0 moved, 0 removed, 10 nets routed again

Sign-off passed every check but ``rebuilt``, as the committed views were
still release 1.2's, and wrote the grade's rows of ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 291 s
    PASS  drc          3 of 3 items passed, 509 s
    PASS  ir           2 of 2 items passed, 651 s
    figures: ... cell_area_um2=7656 ... power_mw=61.01 period_ns=0.833
      setup_slack_ns=0.029996 hold_slack_ns=0.00498 ...
    SIGNOFF FAIL vpc_top_1200 (not signed off): 28 passed; failed: rebuilt

Hold at FF is +5.0 ps, at ``idx_data[4]`` into ``u_idx_in.t0_indices[4]``,
which the ECO stage read at +9.2 ps and so left. The grade's own checks
passed: floorplan, clock, SLVT (0.00%), the scan shift of all 16 chains,
four-state reset, and the comparisons of its limits and abstract with release
1.1's. ``make GRADE=1200 check-eco-damaged`` passed on this build: the
damaged copy (51 cells made RVT on three setup paths, one hold buffer
removed, setup -219.2 ps at SS and hold +2.3 ps at FF) was repaired, and the
slower copy, with a buffer in front of ``u_rst_aclk.u_sync.stage1`` on the
worst setup path at FF, stopped the stage::

    worse: setup slack, func ff from 197.0 to 183.1 ps

``make GRADE=1200 handoff`` first failed its model check at commit
``7da5102``. The router's model of the hold check of ``vtx_cfg`` was 3.85 ps
above flat timing at SS and 2.18 ps at FF, pessimistic and outside the 1 ps
or 1.5% tolerance. Commit ``f804e6e`` moves such tables onto flat timing as
it moved optimistic ones, and the four hand-off checks then passed. The views
are in ``views/grade_1200/``.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are run q2's (runs h3 and q2), release 1.3's run u2's.
Sign-off figures are on extracted parasitics with 5% OCV. The file read is
``make endpoint-slack``'s, the hold buffers ``make hold-report``'s, the SRAM
arrivals ``make sram-timing``'s and ``clk`` insertion the ECO stage's clock
report, all at SS unless marked.

================================= ============================== ============================== ==========
Figure                            Release 1.2                    Release 1.3                    Target
================================= ============================== ============================== ==========
Hold buffers, SRAM inputs         1,855                          127                            900
Hold buffers, all classes         3,505                          1,357                          2,400
Hold buffers, port inputs         1,186                          731
Hold buffers, scan links          12                             12
Hold buffers, functional          452                            487
Hold buffer area                  292.2 um2                      95.1 um2
SLVT share                        4.61%                          0%                             0%
LVT share                         13.30%                         17.04%
Standard-cell area                7,819.0 um2                    7,656.0 um2                    below
Placed cells                      46,760                         44,627
Utilization after routing         54.5%                          53.95%
Power at TT, workload             61.91 mW                       61.01 mW                       below
Dynamic power at TT               61.10 mW                       60.22 mW
Leakage at TT                     0.814 mW                       0.789 mW                       below
Clock power at TT                 6.12 mW                        5.99 mW
SRAM power at TT (estimate)       38.3 mW                        38.2 mW
Hold, sign-off, FF                +5.9 ps                        +5.0 ps                        +4.9 ps
Hold, sign-off, SS                +6.8 ps                        +14.9 ps                       +4.9 ps
Setup, sign-off, func SS          +25.8 ps                       +30.0 ps                       0
Setup, sign-off, shift SS         +238.0 ps                      +135.5 ps
File read (flow)                  +100.2 ps                      +109.2 ps
Static drop, ``VDD``              1.73%, ``u_idx_buf.u_ram0``    1.76%, ``clkbuf_3_5__f_clk``   2.0%
                                  (95.6, 22.3 um)                (183.0, 44.6 um)
Static drop, ``VSS``              1.81%, ``u_idx_buf.u_ram1``    1.81%, ``u_idx_buf.u_ram1``    2.0%
                                  (120.7, 21.9 um)               (120.7, 21.9 um)
``clk`` insertion, skew           296.5 ps, 41.4 ps              304.4 ps, 41.5 ps
``u_idx_buf.u_ram0`` clock        -2.2 ps from the mean          -62.4 ps
``u_idx_buf.u_ram1`` clock        -4.4 ps                        -68.4 ps
``u_pos_buf.u_ram0`` clock        +18.7 ps                       -42.5 ps
``u_pos_buf.u_ram1`` clock        +25.8 ps                       -41.2 ps
``u_pos_buf.u_ram2`` clock        +12.9 ps                       -34.5 ps
``u_pos_buf.u_ram3`` clock        +6.6 ps                        -35.8 ps
Router violations, DRC judged     0, 0                           0, 0                           none
================================= ============================== ============================== ==========

The worst setup path at sign-off is ``u_packer.r_first`` to
``u_packer.d_payload[71]`` (+30.0 ps). Shift mode's worst is the
``clk``-to-``aclk`` crossing bound of 0.833 ns, from the command FIFO to
``u_axi.pending_beats[4]``, 102.5 ps below release 1.2's shift figure,
whose path was not recorded. Hold at FF has 0.1 ps over its target. The port
inputs keep 731 buffers, whose padding averages 45 ps at FF against a need
of about 38 ps (``reports/hold_paths.rpt``), and they are now the largest
class.

The SRAM clocks, with the worst slack into their inputs and out of their
read ports, are those of run u1 (``runs/u1.rst``), since the ECO stage
changed no net near them.

Not done in this run: the DRC draws beyond sign-off's own (run d4) and the
release run (r14).
