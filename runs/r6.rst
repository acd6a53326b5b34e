Run r6: the pass-through kept on M6 and M7
==========================================

Run r5 left about a third of the pass-through's wire between its two register
stages on M2 to M5, 2.4 mm of it over the register file, where the file's
288 read-data bits need the M4 and M5 tracks. The router was not short of
tracks (M4 was 23% used). The paths were broken into short pieces instead:
the stage registers sat up to 88 um above or below their pins, so every bit
turned north or south, and timing-driven placement moved the repeaters of
these 207 um nets to free rows by the north and south edges of the die, so
bits ran out and back through the file region and the multipliers. The short
pieces went on M4 and M5.

The flow of commit ``f4b9083`` places each pass-through register in the row
of its own pin, moves the repeaters between the stages back into their bit's
row after placement and after repair, and gives the stage-to-stage nets the
layer range M6-M7 in the route stage. The RTL is unchanged (``a60c262``).
Built from a clean checkout with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` (37 minutes in all)::

    SIGNOFF PASS vpc_top: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    signoff: SIGNOFF PASS and every own check passed

The record check wrote the new figures to ``runs/signoff.csv``.

Pass-through wire between the stages, by layer, from the routed DEF (um):

======= ========== ========== ================ ================
Layer   r5, whole  r6, whole  r5, file region  r6, file region
======= ========== ========== ================ ================
M2      1,545      111        74               0.0
M3      3,186      42         47               0.0
M4      12,581     81         2,057            0.4
M5      4,964      50         209              0.2
M6      42,143     52,636     5,324            7,330
M7      4,014      2,010      260              170
======= ========== ========== ================ ================

Sign-off figures:

========================= ========== ==========
Figure                    r5         r6
========================= ========== ==========
Placed cells              50,477     50,950
Setup slack, func, SS     +37.9 ps   +30.6 ps
Setup slack, shift, SS    +237.0 ps  +223.5 ps
Hold slack, FF            +10.5 ps   +9.8 ps
One-cycle file read, SS   +143.0 ps  +143.8 ps
Signal wire               437.1 mm   421.6 mm
Wire on M4, M5            92.3, 61.8 80.7, 54.3
                          mm         mm
Router violations, DRC    0, 0       0, 0
Static IR drop            2.14%      1.76%
Power at TT               57.5 mW    57.3 mW
clk insertion at SS       304.5 ps   308.0 ps
Clock skew, port skew     36.4, 16.1 43.7, 10.6
                          ps         ps
Mutants caught            29/30,     29/30,
                          19/20      19/20
========================= ========== ==========

The worst setup paths are still the cull multipliers' T3 to T4 products
(+30.6 ps at ``u_cull.t4_product_rows[32]``). Setup lost 7.3 ps, most likely
because the 257 M6 wires now cross the multiplier rows, where the
multipliers' own nets had used M6. The mutant figure of 29 of 30 holds only
when the sign-off command's proof of mutant 27 answers, as it did in r5 and
r6 but not in r4 and r7 (see the testbench README).

The flow inserted 7,655 hold buffers. About 6,300 of them sit on scan links
(driving a scan input or another hold buffer on the way to one), 290 at SRAM
inputs and about 1,100 on functional and port paths.
