Run r8: sign-off with the tree-ordered chains and the ECO stage
===============================================================

A clean checkout of commit ``54369cc`` beside the project's locked limits,
built with ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record`` (46
minutes in all). The RTL is that of commit ``a60c262``. The flow differs from
run r7 in the hold repair (``runs/h1.rst``), the new ECO stage
(``runs/e1.rst``) and the outline goal of the lock.

::

    PASS  slack        36 of 36 items passed, 662 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vpc_top: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: SIGNOFF PASS and every own check passed

The three goals are the two workload rates and the outline, 28,234.3 um2
against at most 28,234.4. The ``rebuilt`` check held the committed views
(``views/``) equal to the ones that the run built. ``--record`` wrote
``runs/signoff.csv``.

ECO stage
---------

The route left two hold misses on the extracted routes, both on scan links
between two clock nets: ``u_stream.u_compress.u_packer.c_payload[58]/SI`` by
16.9 ps at SS and 8.1 ps at FF, and ``u_stream.u_axi.axi_awaddr[0]/SI`` by
1.8 ps at FF in scan shift. The ECO stage added one buffer, resized two cells
and routed six nets again, with no router or antenna violation::

    ECO of vpc_top: repaired, 1 cells added, 2 resized, 0 moved, 0 removed, 6 nets routed again
    hold slack, func ss (ps)            -16.9        8.0
    hold slack, func ff (ps)             -8.1        3.3
    hold slack, shift ff (ps)            -1.8        5.4

Before and after
----------------

Sign-off's figures, with the hold buffers counted by ``make hold-report`` on
the final database of each run (the same DEF as r8's for the after column,
from a staged build of commit ``54369cc``).

============================== =========== ===========
Figure                         r7          r8
============================== =========== ===========
Hold buffers, scan links       3,734       8
Hold buffers, port inputs      1,914       1,386
Hold buffers, SRAM inputs      1,479       1,160
Hold buffers, functional       528         351
Hold buffers, total            7,655       2,905
Their area                     620.1 um2   244.2 um2
Their leakage at TT            0.655 uW    0.260 uW
Placed cells                   50,950      46,193
Standard-cell area             8,183 um2   7,796 um2
Utilization after routing      55.9%       54.5%
Setup, func SS                 +30.6 ps    +30.9 ps
Setup, shift SS                +223.5 ps   +228.7 ps
Hold, func and shift, FF       +9.8 ps     +3.7 ps
Hold, func and shift, SS       +23.7 ps    +11.0 ps
Power at TT, workload          57.35 mW    56.94 mW
Leakage at TT                  0.785 mW    0.784 mW
Clock power at TT              5.46 mW     5.45 mW
Signal wire                    421.6 mm    419.7 mm
``clk`` insertion at SS        308.0 ps    307.8 ps
``clk`` skew                   43.7 ps     40.6 ps
Static IR drop, VDD            1.64%       1.78%
Static IR drop, VSS            1.76%       2.68%
============================== =========== ===========

The power hardly moved, because the scan links do not toggle in the
functional workload and the leakage of every hold buffer together was under
1 uW at TT. The gain is area and cells, 4,750 hold buffers fewer.

Hold at FF is +3.7 ps, against +9.8 ps in r7, because the repair no longer
keeps margin in hand. The ECO stage repairs to 3 ps on the flow's own
extraction, which reads hold about 0.4 ps below sign-off here.

IR drop
-------

The VSS drop rose from 1.76% to 2.68%, still under the 3% limit. Both worst
points lie in the row at y = 126.9 um just east of ``u_pos_buf.u_ram3``. The
SRAM's halo cuts the core's M5 strap at x = 176.6 um, so the M1 and M2 rails
from the SRAM's east edge (179.7 um) to the next strap (187.4 um) are fed from
their east end alone. In r7 only ``sram_clock_buffer_5`` stood in that row;
in r8 legalization put ``sram_clock_buffer_4`` beside it, and both BUFx16f
switch the SRAM clocks every cycle::

    drop/VDD  1.7803 % (at most 3), 12.5 mV at sram_clock_buffer_4 (181.494, 126.63)
    drop/VSS  2.6844 % (at most 3), 18.8 mV at sram_clock_buffer_4 (181.494, 126.9)

An M5 strap beside each SRAM column's east halo, or a rule that keeps the
SRAM clock buffers off these one-sided rail segments, would remove the hot
spot. Neither was tried in this run, which leaves 0.32% of the VSS limit to
the GPU top.

Not checked
-----------

DRC judged 62 of the die's 308 windows, as in every run; the further draws
of this layout are in ``runs/d1.rst``. The SRAM figures are estimates, since
their views are typical only.
