Run g1: power-grid ECO of the release 1.0 layout
================================================

Release 1.0 (run r9) met the static drop limit of 3% with 2.68% on ``VSS``,
at two SRAM clock buffers in the row at y = 126.9 um just east of
``u_stream.u_pos_buf.u_ram3``. The rows there end 1.08 um short of the SRAM,
and the core's M5 straps stop at the SRAM's grid halo, so the M1 and M2 rails
from the row ends to the first strap at x = 187.3 um were fed from the east
alone, over 7.1 um of 18 nm rail. Run r7 had 1.76% on the same grid, so the
grid and not the two buffers was the cause. The GPU top would have kept only
0.32% of ``VSS``.

The fix is a metal-only ECO of release 1.0's final database, in a stage of its
own (``flow/grid_eco.tcl``, ``make grid-eco``). It finds each M2 rail end
within 2 um of an SRAM side and the distance from it to the nearest via stack
of its net, and draws an M5 strap of that net over the rail ends of each SRAM
side where that distance is over 1 um. Each strap is 0.12 um wide, like the
core's, keeps at least the core's 0.288 um from every other supply shape on
M5, and gets a copy of the core grid's via stack (V2 to V4 with its M3 patch)
on every rail of its net and a copy of its via to each M6 strap that it
crosses. The stage then routes again the signal nets that have a wire or via
within one track pitch of a new shape, extracts, and times both modes at SS
and FF. It changes no cell, and stops without writing a database on a
negative slack, a router or an antenna violation, or a rail end still over
1 um from a feed.

g1 ran the stage of commit ``810671f`` on a copy of run r9's build, so on
the very database of release 1.0, with 8 threads. ``make grid-eco`` took
3 min 14 s with the GDS, the netlist and the clock reports, 1 min 55 s of it
the stage, most of that reading the constraints. The sign-off command then
ran on its layout with ``signoff/vpc_top_grid.toml`` and ``--record``.

.. image:: ../doc/images/grid_eco_edge.png
   :alt: North end of u_pos_buf.u_ram3's east side before and after the ECO

The picture (``make grid-picture``) shows the north end of
``u_pos_buf.u_ram3``'s east side, 8 x 7.8 um, before and after: the SRAM's
M4 stripes on the left, its halo, and the two new M5 straps over the row ends.

Rail ends beside the SRAMs
--------------------------

Rows run east to west, so rail ends face only the west and east sides of each
SRAM. The stage found none at a north or south side. Longest distance from a
rail end to the nearest feed of its net, in um, before and after:

=============================== ===== ====== ======= ========== ==========
SRAM                            Side  Rails  Rows    ``VDD``    ``VSS``
                                      a net  (y, um)
=============================== ===== ====== ======= ========== ==========
``u_idx_buf.u_ram0``            west  78     1.4-43  6.40, 0.10 6.80, 0.53
``u_idx_buf.u_ram0``            east  78     1.4-43  2.88, 0.10 3.31, 0.53
``u_idx_buf.u_ram1``            west  78     1.4-43  3.28, 0.10 2.84, 0.53
``u_idx_buf.u_ram1``            east  78     1.4-43  3.65, 0.10 3.24, 0.53
``u_pos_buf.u_ram0``            west  156    48-132  6.40, 0.10 6.80, 0.53
``u_pos_buf.u_ram0``            east  156    48-132  2.88, 0.10 3.31, 0.53
``u_pos_buf.u_ram1``            west  156    48-132  3.28, 0.10 2.84, 0.53
``u_pos_buf.u_ram1``            east  156    48-132  3.65, 0.10 3.24, 0.53
``u_pos_buf.u_ram2``            west  156    48-132  2.51, 0.10 2.92, 0.53
``u_pos_buf.u_ram2``            east  156    48-132  0.19, 0.19 3.07, 0.60
``u_pos_buf.u_ram3``            west  156    48-132  5.96, 0.10 3.08, 0.53
``u_pos_buf.u_ram3``            east  156    48-132  7.54, 0.10 7.13, 0.53
=============================== ===== ====== ======= ========== ==========

(``VSS`` has 77 rails beside each index SRAM.) The ``VDD`` rails east of
``u_pos_buf.u_ram2`` already had a core strap 0.19 um in, so that side got a
``VSS`` strap alone, set 0.6 um in to keep its spacing from that strap: 23
straps in all, 11 of ``VDD`` and 12 of ``VSS``, with 2,960 via stacks to the
rails and 144 vias to M6. ``reports/grid_eco.rpt`` lists every strap, and
``reports/grid_eco_shapes.tsv`` its 42,039 shapes.

Routing and cells
-----------------

1,060 signal nets had a wire or via within a track of the new shapes. The
router took them from 179 violations in its first pass to none in its sixth,
in 3 s, and the antenna check found none. The sign-off command's ``frozen``
check, with release 1.0's DEF as its start, counts 0 cells added, removed,
resized or moved and 967 nets whose wires changed; 21 of the rerouted nets are
clock nets: 11 leaves of the ``clk`` tree and 10 nets behind its clock
gates. Its ports, netlist, clock
tree cells, placement, cell layers, pins, pin order and outline are unchanged.

The ``[frozen]`` table's ``layers`` key holds every layer that it names
unchanged. A first run with M2 to M7 and V1 to V6 named failed on all twelve,
and a run with every layer named showed that only M8, M9, V7 and V8 are
unchanged: the new supply metal is on M3 to M6 and V2 to V5, and the rerouted
nets changed wires and vias on M1 (V1 landings) to M7. The table therefore
names those four.

Timing
------

Worst slack of each path group on the flow's own extraction, before and after
(``reports/grid_eco.rpt``). Inputs and outputs are grouped apart from the
clocks.

========== ======= ================ ======== ========
Scene      Check   Group            Before   After
========== ======= ================ ======== ========
func SS    setup   ``clk``          19.1     19.1
func SS    setup   ``aclk``         296.8    296.8
func SS    setup   inputs           43.8     42.8
func SS    setup   outputs          172.5    173.3
func SS    hold    inputs           8.0      13.0
func SS    hold    outputs          76.3     75.2
func SS    hold    ``clk``          20.6     20.7
func FF    hold    inputs           3.3      3.9
func FF    hold    ``clk``          5.9      7.4
func FF    hold    ``aclk``         15.0     15.0
func FF    hold    outputs          33.6     32.9
shift SS   setup   ``clk``          6754.0   6753.0
shift FF   hold    ``clk``          5.9      7.4
========== ======= ================ ======== ========

Of the 1,052 rerouted nets that carry timed paths, 378 lost more than 1 ps of
setup through their driver and 74 more than 10 ps, at most 46.0 ps on
``u_stream.u_pos_buf.u_ram0._007_`` (303.9 to 257.9 ps), and 275 lost more
than 1 ps of hold, at most 11.6 ps on ``net1222`` (128.5 to 116.9 ps). The
lowest slack on any rerouted net afterwards is 68.6 ps of setup and 7.4 ps of
hold, so no group's worst path runs through a net that lost much.

The largest losses, from the report's table of every rerouted net::

    net                                                 setup     after      hold     after
    u_stream.u_pos_buf.u_ram0._007_                     303.9     257.9      28.9      41.6
    clknet_leaf_103_clk                                 296.7     257.9      15.9      14.0
    net2109                                             296.7     257.9     107.6     112.2
    net1222                                             435.7     465.4     128.5     116.9
    net1794                                             547.7     555.3      29.1      20.9

The clock reports of the stage moved by at most 0.6 ps: ``clk`` at SS has a
mean arrival of 306.3 ps (306.4 in release 1.0) and a skew of 41.9 ps (41.8),
and the SRAM clock pins moved by 0.6 ps at most.

Sign-off
--------

``signoff run signoff/vpc_top_grid.toml -D build=BUILD --record`` (27 min on
8 cores) ended in ``SIGNOFF PASS``: 30 checks passed, among them ``lock``,
``frozen``, ``goals`` and ``rebuilt``, with ``antenna``, ``levels`` and
``faults`` not applicable and ``record`` writing the run's figures to
``runs/signoff.csv``, where later runs of the configuration are compared with
them::

    PASS  frozen       13 of 13 items passed, 317 s
    PASS  ir           2 of 2 items passed
    goals: ir_drop_pct 1.685 (at most 2)
    SIGNOFF PASS vpc_top_grid: 30 passed; not applicable: antenna, levels, faults, record

============================ ================== ==================
Figure                       Release 1.0 (r8)   Release 1.1 (g1)
============================ ================== ==================
Setup, func, SS              +30.9 ps           +30.9 ps
Hold, FF (both modes)        +3.7 ps            +5.4 ps
Hold, SS                     +11.0 ps           +12.1 ps
Setup, shift, SS             +228.7 ps          +228.7 ps
``clk`` mean arrival, SS     307.8 ps           307.7 ps
Power at TT, workload        56.94 mW           56.93 mW
Placed cells                 46,193             46,193
Utilization after routing    54.5%              54.5%
Standard-cell area           7,796.1 um2        7,796.1 um2
Wire length                  419,746 um         419,864 um
Vias                         501,082            501,797
Router violations            0                  0
DRC markers judged           0                  0
Mutants caught               28 of 30           29 of 30
============================ ================== ==================

Setup moved by 0.05 ps. Hold at FF rose by 1.7 ps, and the stage's own
timing saw the worst hold of the inputs and of ``clk`` at FF gain 0.6 and
1.5 ps. Mutants differ only because
the command's own proof of one survivor gave an answer in this run and not in
r8, as it did in r6. Its DRC draw judged 62 windows with no marker.

Static drop, sign-off's ``ir`` check at the workload's power at TT. The
solver's report lines, release 1.0 (r9's run) and then release 1.1 (g1)::

    VDD  Worstcase IR drop: 1.25e-02 V  Percentage drop  : 1.78 %
    VSS  Worstcase IR drop: 1.88e-02 V  Percentage drop  : 2.68 %

    VDD  Worstcase IR drop: 1.12e-02 V  Percentage drop  : 1.61 %
    VSS  Worstcase IR drop: 1.18e-02 V  Percentage drop  : 1.69 %

The worst points, read from the solver's voltage files:

======= ============================================ ==============================================
Rail    Release 1.0 (r8)                             Release 1.1 (g1)
======= ============================================ ==============================================
``VDD`` 12.5 mV, 1.78%, ``sram_clock_buffer_4``      11.2 mV, 1.61%, ``u_stream.u_idx_buf.u_ram0``
        at (181.5, 126.6 um)                         at (95.6, 22.3 um)
``VSS`` 18.8 mV, 2.68%, ``sram_clock_buffer_4``      11.8 mV, 1.69%, ``u_stream.u_idx_buf.u_ram1``
        at (181.5, 126.9 um)                         at (120.7, 21.9 um)
======= ============================================ ==============================================

The worst points moved off the rows, to the supply pins of the index SRAMs,
which the SRAMs' own M5 straps feed. The highest drop of a standard cell on
``VSS`` is now 11.3 mV, on the top row at x = 50 um, far from any SRAM.
``sram_clock_buffer_4``, the worst point before, reads 7.7 mV on ``VSS``
(18.8 before) and 6.6 mV on ``VDD`` (12.5), and no point of the rows east of
``u_pos_buf.u_ram3`` reads over 8.3 mV. The drop goal of 2.0% of the configuration holds on both rails
with 0.3% to spare.

Views
-----

``make views`` took the LEF and both timing models from the ECO's database.
The LEF is unchanged but for its header. ``make compare-views`` read both
models against release 1.0's at zero slew and 4 fF: the same 1,006 pins and
2,016 arcs, with 74 of the 6,444 SS tables and 25 of the FF tables moved by
more than 1 ps, the most 7.3 ps on the setup and hold of ``scan_in[6]`` at SS,
and 4.8 ps on the clock-to-output of ``pt_out_data[255]``, the most on a
functional pin. ``make handoff`` passed its four checks on the ECO's views.

Checks of the stage
-------------------

``make check-grid-eco-damaged`` ran the stage on a copy of the routed layout
that ``tests/eco/damage.tcl`` had slowed to -22.4 ps of setup at SS and -21.9
ps of hold at FF. The stage drew its straps and routed, then stopped on the
misses without writing a database, as it must::

    miss: func ss setup of clk at -22.5 ps
    miss: func ff hold of inputs at -21.3 ps

What was not checked: the sign-off command's DRC judges a sample of windows,
and draws of the ECO's layout that judge the windows holding new shapes are
recorded in ``runs/d2.rst``.
