Run q2: the 1.2 GHz grade signed off
====================================

Run q2 built the 1.2 GHz grade from commit ``5e17cb5`` (``make GRADE=1200
eco gds``, 8 threads), with the grade's own shift constraints and the power
workload at 0.833 ns that run q1's sign-off asked for. Its layout came out
byte for byte as q1's (``cts.def``, ``final.def``, ``eco.def`` and
``eco.spef``): the shift mode's crossings, now bounded to 0.833 ns, never
bound repair. Only the flow's shift setup moved, from +338.9 to +233.9 ps.

``make GRADE=1200 handoff-released views`` built the grade's views into
``views/grade_1200/``, and ``make GRADE=1200 signoff-run
SIGNOFF_FLAGS=--record`` (2,150 s, beside DRC draws) ended in::

    PASS  slack        36 of 36 items passed, 564 s
    PASS  drc          3 of 3 items passed
            note: 25170 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed, 1292 s
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS vpc_top_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

and wrote the grade's rows of ``runs/signoff.csv``. The grade's own checks
passed on the same layout in run q1 (``runs/q1.rst``).

Release 1.1 against the grade
-----------------------------

Release 1.1's figures are those of run g1 unless another run is named; the
grade's are q2's. Sign-off figures are on extracted parasitics with 5% OCV.
The path groups are the flow's timing at SS of each layout with its own
constraints, in the session that writes the hand-off constraints (``make
handoff``), and the worst path and the file read are ``make
endpoint-slack``'s.

================================= ============================== ==============================
Figure                            Release 1.1, ``clk`` 0.938 ns  Grade, ``clk`` 0.833 ns
================================= ============================== ==============================
Setup, sign-off, func SS          +30.9 ps                       +25.8 ps
Setup, shift SS                   +228.7 ps                      +238.0 ps
Path group ``clk``, SS (flow)     +19.1 ps                       +16.5 ps
Path group ``aclk``, SS (flow)    +188.1 ps                      +279.4 ps
Inputs, SS (flow)                 +39.1 ps                       +47.4 ps
Outputs, SS (flow)                +178.8 ps                      +137.4 ps
Crossings and resets, SS (flow)   +224.5 ps                      +152.7 ps
Worst path (flow)                 ``u_cull.t3_dy1[2]`` to        ``u_cull.t3_dy2[19]`` to
                                  ``t4_negated_rows[10]``,       ``t4_product_rows[33]``,
                                  +19.1 ps, 11 cells             +16.5 ps, 11 cells
File read, SS (flow)              +116.3 ps (r8), 169 um wire    +100.2 ps, 85 um wire
Hold, sign-off, FF                +5.4 ps                        +5.9 ps
Hold, sign-off, SS                +12.1 ps                       +6.8 ps
SLVT, LVT of the cells            0%, 7.17% (r10)                4.61%, 13.30%
Placed cells                      46,193                         46,760
Hold buffers                      2,905 (r8)                     3,505
Standard-cell area                7,796.1 um2                    7,819.0 um2
Utilization after routing         54.5%                          54.5%
Power at TT, workload             56.93 mW                       61.91 mW
Dynamic power at TT               56.15 mW (r8)                  61.10 mW
Leakage at TT                     0.784 mW (r8)                  0.814 mW
Clock power at TT                 5.45 mW (r8)                   6.12 mW
Static drop, ``VDD``              11.2 mV, 1.61%,                12.1 mV, 1.73%,
                                  ``u_idx_buf.u_ram0``           ``u_idx_buf.u_ram0``
                                  (95.6, 22.3 um)                (95.6, 22.3 um)
Static drop, ``VSS``              11.8 mV, 1.69%,                12.7 mV, 1.81%,
                                  ``u_idx_buf.u_ram1``           ``u_idx_buf.u_ram1``
                                  (120.7, 21.9 um)               (120.7, 21.9 um)
``clk`` insertion at SS, skew     306.3 ps, 41.9 ps (r10)        296.5 ps, 41.4 ps
Router violations, DRC judged     0, 0                           0, 0
Mutants caught                    29 of 30, 19 of 20             29 of 30, 19 of 20
================================= ============================== ==============================

The dynamic power is the total less leakage. The power rose by 4.98 mW, 8.7%,
against the 12.6% of the clock's rate, because the SRAMs' 38.3 mW is the
specification's assumed figure and does not follow the clock. The drop rose
with it at the same points, the supply pins of the index SRAMs, and stays
under the 2.0% goal.

Correction, written with release 1.3: the 38.3 mW is not the
specification's assumed figure alone. Sign-off's power counts each SRAM from
its timing view at the workload's activity, and adds to each the
specification's 3.5 mW for a 256x128 and 2 mW for a 256x64 SRAM, which the
limits give as ``macro_mw``. In run u1 the views gave 3.36 to 3.39 mW for
each SRAM, 20.2 mW for the six, and the added figures 18.0 mW, together the
38.2 mW of ``macro_power_mw`` (``power/instances.tsv`` of that run). The
static drop is computed at the same total power. Only the views' part can
follow the clock, and it barely moved here.

Hold
----

Release 1.1's hold buffers are release 1.0's (run r8), since its ECO changed
no cell.

=============================== =========== ===========
Hold buffers (make hold-report) Release 1.1 Grade
=============================== =========== ===========
Port inputs                     1,386       1,186
SRAM inputs                     1,160       1,855
Scan links                      8           12
Functional                      351         452
Total                           2,905       3,505
Their area                      244.2 um2   292.2 um2
Their leakage at TT             0.260 uW    0.311 uW
=============================== =========== ===========

The grade needs 600 more hold buffers, most of them at the SRAM inputs. Its
position SRAMs take their clock up to 25.8 ps after the ``clk`` mean at SS
(18.5 ps in release 1.0), so their inputs need more delay for hold, and the
faster SLVT and LVT cells that setup repair put in shorten the paths into
them. That is the likely cause, read from the clock reports. The paths were
not traced one by one. Hold at FF is +5.9 ps, within 0.5 ps of release 1.1's. The ECO stage
still repairs to 3 ps on its own extraction and keeps no further margin, and
this stays open for both grades.
