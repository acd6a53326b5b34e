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
seed 8    PASS      0                       24,563
seed 9    PASS      0                       24,874
seed 10   PASS      0                       24,918
seed 11   PASS      0                       24,699
seed 12   PASS      0                       25,141
seed 13   PASS      0                       23,568
seed 14   PASS      0                       24,630
seed 15   PASS      0                       26,671
seed 16   PASS      0                       25,484
========= ========= ======================= ===============

Which windows were drawn is read from the clipped layouts that the command
leaves in its ``drc`` folder, one for each window, with
``flow/drc_windows.py``. It places each layout on the die's grid of 22 x 14
windows of 9.661 x 9.489 um by the window that most of its shapes reach.
By that reading the draws above covered 217 of the 308 windows (156 after
five draws, 177 after seven, 205 after eleven), and no draw found a marker
that sign-off judges. The other 91 windows have not been judged by any run.

An earlier reading, by the centre of each layout's cell shapes, gave 213 (155,
176 and 202 on the way). It put nine layouts over SRAMs in the column beside
their own, because their only cell shape is a tap cell of the next row, and
it placed two of r8's layouts on one window. The script was checked against
the layout: at the column that it picks, the clipped routing shapes match
``eco.gds`` within a few dozen, and at the neighbouring column they are off
by thousands.

The draws are not even: they favour windows dense with cells. Read with the
six SRAMs' outlines given as the shapes, the sixteen draws judged 172 of the
193 windows that no SRAM reaches, and 45 of the 115 that an SRAM reaches.
More seeds therefore reach the windows over and beside the SRAMs only
slowly, at about 25 minutes a draw on 3 cores.
