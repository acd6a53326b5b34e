Run d1: further DRC draws of the release layout
===============================================

The sign-off command's DRC runs the kit's deck on a sample of the die: 62 of
its 308 windows of about 10 um a run, drawn by the seed. Its report says only
how many windows the deck ran on::

    PASS  drc          3 of 3 items passed, 2103 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others

It does not name the windows, so the report alone cannot show which part of
the die a run has judged.

Each run below judged the final layout of commit ``54369cc`` (``eco.gds``,
the same layout as runs r8 and r9) with ``signoff run signoff/vpc_top.toml
--only drc --seed N -j 3``, each in its own ``--out`` folder, beside the
default draw of run r8's full sign-off.

========= ========= ======================= ===============
Draw      Verdict   Markers judged          Stock markers
========= ========= ======================= ===============
r8        PASS      0                       23,976
seed 2    PASS      0                       23,862
seed 3    PASS      0                       23,184
seed 4    PASS      0                       25,640
seed 5    PASS      0                       24,445
seed 6    PASS      0                       26,071
seed 7    PASS      0                       24,483
========= ========= ======================= ===============

Which windows were drawn was read from the clipped layouts that the command
leaves in its ``drc`` folder, one for each window, by the position of their
cell shapes. By that reading the draws above covered 176 of the
308 windows, so a little over half of the die has been judged, and no draw found a
marker that sign-off judges. The rest of the die has not been judged by any
run. At about 35 minutes a draw on 3 cores, and with draws that overlap,
covering every window would take some 25 draws.
