Run k4: slew margin, padded new ends and nearest chains
=======================================================

Run k4 built both ECO layouts at commit ``216a247`` and ran ``make
signoff-small-cull SIGNOFF_FLAGS=--record`` on each grade, with the hand-off
views and their four checks (``make small-cull-handoff``). The stage now kept
10% of the slew and load limits on the new nets, padded the new ends' hold to
8 ps (9 ps in the 1.2 GHz grade), and paired registers and chains nearest
first, which left nine of the ten scan links at 1.066 GHz and eight at
1.2 GHz under 22 um, and one of 102 um and two of 102 and 115 um above::

    3 buffers padded the new paths' hold to 8.0 ps
    ECO of vpc_top: small-triangle cull, 568 cells added (10 registers, 524 logic, 10 scan inverters, 24 by repair), 818 nets routed, no released cell moved, resized or removed
    0 buffers padded the new paths' hold to 9.0 ps
    ECO of vpc_top: small-triangle cull, 571 cells added (10 registers, 524 logic, 10 scan inverters, 27 by repair), 823 nets routed, no released cell moved, resized or removed

The 1.2 GHz layout met every target and is release 1.4's for that grade. Its
sign-off passed every check but ``rebuilt``, which read views of run k2 that
had not yet been replaced, and all eleven goals::

    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF FAIL vpc_top_1200_small_cull (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

The slew faults of run k3 were gone at 1.066 GHz, but hold at FF missed
its target again, on another new scan link between two clock branches::

    fail hold_slack_func_FF_ns: 0.003166 (at least 0.0049)
    hold/func/FF 0.003166 ns (at least 0), u_batch.small_cull[1]$_DFFE_PP_/QN to u_stream.u_compress.u_queue.g_entry[0].block_value[43]$_DFF_P_/SI

The stage had read this end at +8.2 ps and so left it. Sign-off launches it
from ``clkbuf_leaf_113_clk`` at 153.6 ps and captures it behind the queue's
clock gate at 200.6 ps, on branches that part at ``clkbuf_1_0__f_clk``, and
read 5 ps less than the stage. The cause of that difference was not traced. The 1.066 GHz grade
now pads the new ends to 12 ps (``SMALL_CULL_HOLD_MARGIN`` in the Makefile's
grade block), and the 1.2 GHz grade keeps its 9 ps, which its layout met by
2.6 ps at sign-off (run k5).

Both grades' hand-off views passed the four checks. Against the start
layouts' views, the abstracts are equal but for their header (``make
check-lef-1200`` style comparison with ``tests/grade/compare_lef.py``), and
the pin order files equal.

The record of the 1.2 GHz rows in ``runs/signoff.csv`` was lost when the
file was reset before run k5, and a second sign-off of the same layout wrote
them again (run k5).
