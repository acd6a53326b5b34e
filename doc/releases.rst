Release notes
=============

Release 1.7
-----------

Release 1.7 is commit ``d98e9c8``, built and judged by run r18, and is not
signed off: sign-off ends ``SIGNOFF OPEN`` on requirement 6's latency bound
alone (see Targets). It takes release 1.4's small-triangle cull into
``rtl/``, mends three faults that the ports showed, and lays out the
1.066 GHz grade, the 1.2 GHz grade and the compact derivative again from one
synthesized netlist. The LEF and pin order of each are those of release 1.6
(the 1.066 GHz LEF's header line excepted), and the timing models are new.

Changes
~~~~~~~

- A drain walk that ended within three cycles of a block header read, with
  the other bank's walk taking one or two reads, left the header's block end
  set for the next walk of the same bank. That walk then split a block at
  the old end, switched to a waiting index bank and sent the block's first
  words under the index burst's address. The header is now dropped once its
  walk has ended. The nocull case ends with 60 rounds of such bank closes
  (run b2).
- The AXI outputs took the fabric reset one edge after it took effect, and
  ``pt_out_valid`` the compute reset likewise. Both are now gated with the
  synchronized reset. The gate of ``pt_out_valid`` sits 200 um from the
  block's synchronizer, beyond its 470 ps output budget, so the
  pass-through has a synchronizer of its own whose first stage stands beside
  the block's (runs v1 and v2). ``make check-pt-reset`` checks the
  pass-through on every edge around a compute reset, which the locked bench
  does not.
- The locked bench checks those outputs from the edge at which each reset
  takes effect and holds every record to the latency bound wherever nothing
  back-pressures. Draws and instep miss it, and the interface page no
  longer counts the block's own index-bank wait as back-pressure.
- Flow: the 1.066 GHz grade draws the straps beside the SRAMs in its grid
  stage, in place of release 1.1's grid ECO, and repairs hold to 9 ps as the
  1.2 GHz grade does (run v3). The derivative's move of the AXI output
  registers walks through the reset gate, up to five cells, and now finds
  ``axi_awvalid`` (review finding D1). Its hold trim stops at the layout's
  worst hold, and every GDS depends on the content of its DEF (run v2).
- The ECO flows of releases 1.1 and 1.4 and their sign-off configurations
  (``eco/``) leave the build; they run at the commit of release 1.6,
  ``89c528e``.

Targets
~~~~~~~

=============================== ============== ============== ============== =================
Target                          1.066 GHz      1.2 GHz        Compact        Limit
=============================== ============== ============== ============== =================
Sign-off                        OPEN (r18)     OPEN (r18)     OPEN (r18)     PASS
Setup, func SS                  +35.4 ps       +21.0 ps       +28.8 ps       at least 0
Hold at FF, SS                  +2.4, +14.6 ps +6.0, +17.3 ps +7.8, +24.2 ps at least 0
Tiler latency, draws and instep 25, 24         25, 24         25, 24         at most 9: missed
Placed cells                    46,042         43,909         43,979         about 48,000
Power at TT, workload           56.71 mW       60.55 mW       56.34 mW       none
Drop, VDD and VSS               1.61%, 1.69%   1.74%, 1.82%   1.26%, 1.40%   3%, 2.0% goal
=============================== ============== ============== ============== =================

The figures are runs v3 (1.066 GHz) and v2 (1.2 GHz and the derivative),
which run r18 built again byte for byte. Against release 1.4 the 1.066 GHz grade had
+36.3 ps of setup, +5.5 ps of hold at FF and 46,762 cells (run k5), and the
1.2 GHz grade +26.6 ps, +7.5 ps and 45,198 (run k4); against release 1.6 the
derivative had +49.0 ps, +7.6 ps and 43,369 (run n5).

Release 1.6
-----------

Release 1.6 is commit ``89c528e``, built and judged by run r17. It replaces
the compact derivative's layout with one of the same outline, SRAM
arrangement, file region and pins (the LEF and the pin order are release
1.5's byte for byte), with new timing models and less power. Release 1.5
stays buildable from its commit, and the other five layouts are unchanged:
run r17 built their DEF and SPEF byte for byte as run r16.

Changes
~~~~~~~

Run h4 traced release 1.5's derivative first. Its SRAMs came 6 to 34 ps after
the registers' mean, so their write data were padded with 1,877 hold buffers,
and on the placement estimates that the padding used they came up to 68 ps
after it, so most padded ends kept 20 ps or more to spare. Its AXI write
address registers sat up to 80 um west of their pins, and the extra DRC rule
was ``GATE.S.1``, drawn where a single-site filler, whose gate the kit draws
0.5 nm shorter, stands between two cells. Runs n1 to n5 then built the new
layout:

- The SRAMs are clocked about 90 ps before the registers' mean at SS from
  buffers beside the tree nets that they hang on (``SRAM_CLOCK_OFFSET``,
  ``SRAM_CLOCK_BUFFER``), and hold repair may use the kit's delay cells. The
  1.2 GHz grade's 40 ps target left four SRAMs late by a tree step (run n1),
  and buffers at the SRAM pins loaded the tree (run n2).
- The AXI output registers move to the rows of their pins after global
  placement (195 of 196; ``axi_awvalid`` is missed). A fence there cost 45
  ps of setup elsewhere (runs n2 and n3).
- The ECO stage takes out each hold buffer that the extracted routes show
  was not needed (``flow/trim_hold_buffers.tcl``, runs n4 and n5).
- ``make check-small-cull-reset-damaged`` shows the bench failing on a copy of
  the patched RTL whose compute reset leaves ``small`` set (run b1), and
  ``eco/small_cull/readme.patch`` makes the patched copy's READMEs describe
  the patched cases. ``make port-path`` reports a port's path stage by stage.

The ``GATE.S.1`` markers are the kit's cells' and follow where single-site
gaps fall, so the new layout keeps some (11 in the default draw, at one
filler); sign-off does not judge the rule.

Targets
~~~~~~~

The figures are run n5's, whose layout the release run built again.
``runs/n5.rst`` sets them against run m3.

================================ ========================== ============================
Target                           Compact derivative         Limit
================================ ========================== ============================
Sign-off                         SIGNOFF PASS (n5, r17)     the derivative's limits
Setup, func SS                   +49.0 ps                   at least 0
One-cycle file read, SS (flow)   +118.8 ps                  at least 0
Hold at FF, SS                   +7.6, +15.8 ps             at least 0, 8 ps uncertainty
Shift mode, setup at SS          +253.1 ps                  at least 0
Hold buffers, SRAM inputs        0 (m3: 1,877)              at most 300
Hold buffers, ports              675 (m3: 1,426)            at most 5% over m3
Hold buffers, scan links         16, 18 with pads (m3: 9)   at most 5% over m3: missed
Hold buffers, other              106 (m3: 267)              at most 5% over m3
``axi_awaddr`` clock-to-output   at most 12.1 ps over k5    within 20 ps of run k5
Placed cells                     43,369 (m3: 45,963)        below run m3
Standard-cell area               7,696 um2 (m3: 7,880)      below run m3
Power at TT, patched workload    56.74 mW (m3: 57.05)       below run m3
SLVT share                       0% (LVT 9.58%)             at most 25%
Drop, VDD and VSS                1.258%, 1.398%             3%, 2.0% goal
``clk`` insertion, skew at SS    311.5, 39.8 ps             about 300 ps
Port registers from the mean     20.7 ps                    at most 47 ps
DRC windows judged, markers      175 of 240 (73%), 0        three quarters: missed
================================ ========================== ============================

The scan links' 16 hold buffers are each needed on the routed layout; run n4,
without the AXI move, had 9. The 32 draws of run d7 left 65 windows over the
SRAM columns unjudged. Both misses stay listed in the README.

Release 1.5
-----------

Release 1.5 is commit ``adfe951``, built and judged by run r16. It adds the
compact derivative: a second 1.066 GHz macro with
release 1.4's function, for a GPU whose slot for each geometry pipe is about a
fifth smaller. It is a full layout of the patched RTL at 60% starting
utilization, built with ``make DERIVATIVE=compact`` (synthesis, scan, clock
gating, floorplan, grid, placement, clock tree, routing, timing ECO and GDS).
Releases 1.0 to 1.4 are unchanged, and run r16 built their layouts' DEF and
SPEF byte for byte as run r15.

Changes
~~~~~~~

- The specification derives the derivative's outline, SRAM arrangement, file
  region, routing budget and grid. The plan was reviewed before its layout was
  accepted, and the review's five findings are in the design review.
- At 60% the core is 116.64 um high, too short for the released stack of a
  position SRAM over an index SRAM (130.32 um). The two index SRAMs stand in a
  column of their own by a 5.6 um east strip that holds only the second
  pass-through stage, and the drain, the crossing and the AXI manager take the
  rows under the SRAMs, by AXI pins at the south end of the east edge. The
  logic west of the SRAM channels stays 57 um wide, enough for the released
  file fence of 49.68 um.
- The straps are drawn at 0.8 of the released pitch (``GRID_PITCH``), for the
  logic's current density, 36% higher than in the released die.
- The west pass-through column is sized for the hold buffers of the bus
  inputs (run m1), and the file fence keeps room for that column's leaf clock
  buffers (run m2).
- The derivative's ECO stage pads hold misses at their own register pins
  before its repair (``flow/pad_hold_ends.tcl``), because the repair mended
  one end by buffering a shared input net and cost other ends setup (run m3).
- ``signoff/vpc_top_compact.toml`` holds the derivative to its locked limits
  (a die of at most 23,000 um2 and a drop goal of 2.0%), with the patched RTL
  as its design, and ``views/compact/`` holds its views. CI checks its lock
  and design and runs its flow through detailed placement with its floorplan
  check.

Targets
~~~~~~~

The figures are run m3's, whose layout the release run built again.
``runs/m3.rst`` sets them against release 1.4's 1.066 GHz layout.

================================ ========================== ============================
Target                           Compact derivative         Limit
================================ ========================== ============================
Sign-off                         SIGNOFF PASS (r16)         the derivative's limits
Setup, func SS                   +71.0 ps                   at least 0
One-cycle file read, SS (flow)   +128.3 ps                  at least 0
Hold at FF, SS                   +4.6, +22.3 ps             at least 0, 8 ps uncertainty
Shift mode, setup at SS          +242.8 ps                  at least 0
Outline                          190.080 x 118.800 um, 1.6  1.6:1 within 0.5%
Die area                         22,582 um2                 at most 23,000 um2
Starting utilization             60.18%                     at least 60%
Placed cells                     45,963                     about 48,000, at most 96,000
SLVT, LVT share                  0%, 9.33%                  SLVT at most 25%
Static drop, VDD and VSS         1.262%, 1.406%             3%, goal 2.0%
Power at TT, workload            57.05 mW (57.03 in 1.4)    none
``clk`` insertion, skew at SS    319.1 ps, 50.0 ps          about 300 ps
Port registers to the mean       15.7 ps                    within 46.9 ps
Rates, workload and ring         1000, 1000 per mille       1000 per mille
Scan                             16 chains shift            every flop in a chain
Four-state reset test            RTL and netlist pass       no unknown control output
Router violations, DRC, LVS      0, no marker, match        none, none, match
DRC windows judged by draws      187 of 240 (d6)            at least three quarters
================================ ========================== ============================

Release 1.4
-----------

Release 1.4 is commit ``575379a``, built and judged by run r15. It adds the
``small`` field of the RASTER packet and its cull rule to both grades by a
functional ECO on the released routed layouts: release 1.1's for the
1.066 GHz grade and release 1.3's for the 1.2 GHz grade. Dense meshes send
many triangles too small to cover any pixel center, which pass every other
rule and cost an index record, a tiler slot and setup work in the render
pass. With ``small`` = 1 the block culls those whose bounding box holds no
pixel center. Releases 1.0 to 1.3 stay byte for byte as released, and their
RTL and scripts are unchanged.

Changes
~~~~~~~

- The specification and the interface page state the field, the rule and
  which builds have it. The plan of the change was reviewed before its RTL
  was written, and the review's seven findings are in the design review.
  The first showed that the released layouts hold only bits 23:8 of the T3
  bounding box, so T3 now registers each end of the box against its pixel
  center, from full compares of the operands.
- ``eco/small_cull/`` holds patches of the RTL, the model, the case
  generator and the bench, which make applies to a copy under the build
  folder. The model, the cases and the bench change were written from the
  specification apart from the RTL patch. The case ``small`` covers edges on
  a center, one-center boxes, slivers, negative coordinates, the guard band,
  the field changed inside a batch and boxes cut by the scissor, and
  ``reset_b`` opens with two triangles that survive only if a compute reset
  cleared ``small``.
- ``flow/small_cull_eco.tcl`` adds 10 registers, the 524 cells of the logic
  synthesized alone, an inverter at ``scan_out`` of each chain that gains a
  register, and the repair's buffers, on free sites with every released cell
  locked, on the existing clock nets, and routes the changed nets. It repairs
  setup to the released layout's worst slack and pads the new paths' hold to
  8 ps. It stops if a released cell moves or a clock net gains a pin that is
  not a new register's clock pin (``make check-small-cull-damaged``).
- Each ECO layout has its own sign-off configuration with the grade's
  locked limits, the patched RTL as the design, the resynthesized patched RTL
  for equivalence and a ``[frozen]`` table on its start layout.

Targets
~~~~~~~

The figures are those of run k5 (1.066 GHz) and run k4 (1.2 GHz), which the
release run built again. ``runs/k5.rst`` sets them against the start layouts.

================================ ====================== ====================== ======================
Target                           1.066 GHz              1.2 GHz                Limit
================================ ====================== ====================== ======================
Sign-off                         SIGNOFF PASS           SIGNOFF PASS           the grade's limits
Setup, func SS                   +36.3 ps (was +30.9)   +26.6 ps (was +30.0)   at least 0
Hold at FF, SS                   +5.5, +12.2 ps         +7.5, +14.0 ps         each at least +4.9 ps
Cells added                      569                    571                    at most 1,000
Released cells moved, removed    0                      0                      0
Clock buffers added or changed   0                      0                      0
Scan                             16 chains shift, every 16 chains shift, every every flop in a chain
                                 flop in one            flop in one
Rates, small = 1 and 0           1000, 1000 per mille   1000, 1000 per mille   1000 per mille
Tiler latency                    at most 9 cycles       at most 9 cycles       at most 9, no cycle
                                                                               added
Power at TT, small = 0           57.06 mW (+0.23%)      61.16 mW (+0.25%)      at most 1% above the
                                                                               start layout
Power at TT, small = 1           57.03 mW               61.12 mW               reported
Static drop, VDD and VSS         1.61%, 1.69%           1.76%, 1.81%           at most 2.0%
Router violations, DRC, LVS      0, 0 markers, match    0, 0 markers, match    none, none, match
Coverage, mutants                99.7%, 99.5%; 29 of    99.7%, 99.5%; 29 of    the locked limits
                                 30, 19 of 20           30, 19 of 20
================================ ====================== ====================== ======================

The power with ``small`` = 0 is ``make small-cull-power-off``: the sign-off
command's power check on the ECO layout with the released workload, whose
RASTER packets leave bit 3 clear, against the start layout's figure from the
same workload. The rates come from the patched ``workload`` run (``small`` =
1) and the ``ring`` run (``small`` = 0), and the latency from the bench's
check of every record in the runs without back-pressure, on the patched RTL
and on both ECO netlists.

Release 1.3
-----------

Release 1.3 is commit ``8cb8e02``, built and judged by run r14. It is
a new layout of the 1.2 GHz grade with the same RTL, pins and limits, and
recovers the power and area that release 1.2 spent on hold padding and SLVT
cells. The 1.066 GHz builds of releases 1.0 and 1.1 stay byte for byte as
released, and release 1.2 stays buildable from its commit.

.. image:: images/vpc_top_1200_routed_1_3.png
   :alt: Routed layout of the 1.2 GHz grade in release 1.3

The picture shows the grade's routed layout of release 1.3 (run u2, ``make
picture GRADE=1200 PICTURE_STAGE=eco``), on release 1.1's floorplan.

Changes
~~~~~~~

Each change answers a cause traced in release 1.2's layout (run h3,
``runs/h3.rst``), which padded 673 SRAM inputs with 1,855 buffers that
then met hold by 46 ps on average.

- The SRAMs are clocked early by design. Each SRAM's clock buffer stands at
  its clock pin and hangs on the tree net that brings it nearest 40 ps before
  the registers' mean at SS. Routed, the SRAMs arrive 34.5 to 68.4 ps early
  at SS, against 4.4 ps early to 25.8 ps late in release 1.2, and their
  inputs keep at least 201 ps of setup. The specification's clocking section
  gives the window.
- Hold repair may use the kit's delay cells HB1xp67 to HB4xp67 in RVT and
  LVT. The flow bars every fractional-drive cell, as the kit's platform does
  for pin access. A placed and routed trial of the eight cells found every
  pin reachable and no violation left (``make cell-trial``, run c1), and the
  rest of the fractional drives stay barred.
- The grade is built from RVT and LVT cells alone. It met setup without
  SLVT at +30.0 ps.
- The grade's ECO stage repairs hold to 9 ps on its own extraction, because
  sign-off read the stream inputs' hold 3.1 to 4.1 ps lower (run u1).
- The ECO check's slower copy now slows the worst setup path at FF with a
  buffer, which works in any Vt mix (``make check-eco-damaged GRADE=1200``
  failed in run r13 for want of an LVT cell to slow).
- ``make handoff`` moves a timing-model table that is pessimistic beyond
  the tolerance onto flat timing too (the hold check of ``vtx_cfg``).

Figures
~~~~~~~

Release 1.2's figures are run q2's, release 1.3's run u2's, which r14 built
again byte for byte. ``runs/u2.rst`` gives the full table, with the path
groups, the SRAM arrivals and the drop points.

================================ ====================== ====================== ==========
Figure                           Release 1.2            Release 1.3            Target
================================ ====================== ====================== ==========
Hold buffers at SRAM inputs      1,855                  127                    900
Hold buffers, all classes        3,505                  1,357                  2,400
SLVT share                       4.61% (13.30% LVT)     0% (17.04% LVT)        0%
Standard-cell area               7,819 um2              7,656 um2              below 1.2
Leakage at TT                    0.814 mW               0.789 mW               below 1.2
Power at TT, workload            61.91 mW               61.01 mW               below 1.2
Hold, sign-off, FF and SS        +5.9 ps, +6.8 ps       +5.0 ps, +14.9 ps      +4.9 ps
Setup, sign-off, func SS         +25.8 ps               +30.0 ps               0
One-cycle file read (flow)       +100.2 ps              +109.2 ps
Placed cells                     46,760                 44,627
Static drop, VDD and VSS         1.73%, 1.81%           1.76%, 1.81%           2.0%
``clk`` insertion, skew at SS    296.5 ps, 41.4 ps      304.4 ps, 41.5 ps      about 300
================================ ====================== ====================== ==========

Power is the workload's at TT, SRAMs included as estimates: each SRAM's
view at the workload's activity plus the specification's 3.5 or 2 mW.
``doc/integration.rst`` says what the GPU top sees move.

Open for release 1.3: hold at FF has 0.1 ps over its target and rests on
the ECO stage's 9 ps margin; the 731 port-input hold buffers pad about 45 ps
where about 38 are needed; 31 DRC draws covered 239 of the 308 windows and
56 of the 83 that hold the straps, and 69 windows were never judged (run d4).

Release 1.2
-----------

Release 1.2 is commit ``ea03c85``, built and judged by run r13. It adds the
1.2 GHz grade of ``vpc_top`` for the GPU's faster bin, which pairs with
LPDDR5X-9600: ``clk`` at 0.833 ns with the port budgets at the same share of
the period, everything else as release 1.1. The grade is pin-compatible with
release 1.1 and is a full layout of its own. ``make GRADE=1200`` builds it in
``build/grade_1200`` from the RTL and the synthesized netlist of the 1.066
GHz grade, which releases 1.0 and 1.1 keep byte for byte. Run q2 signed off
the grade first and recorded its figures (``runs/q2.rst``).

.. image:: images/vpc_top_1200_routed.png
   :alt: Routed layout of the 1.2 GHz grade

The picture shows the grade's routed layout (run q2, ``make picture
GRADE=1200 PICTURE_STAGE=eco``), with the floorplan, the file region and the
SRAM columns of release 1.1.

Changes
~~~~~~~

Each change answers a cause found in release 1.1's layout timed at 0.833 ns
(run t1, ``runs/t1.rst``):

- Timing repair may use the kit's SLVT cells beside RVT and LVT. The 308
  failing endpoints of release 1.1's layout, worst -82.7 ps, lay on short
  paths of RVT full adders and complex gates in the cull unit's Booth rows,
  the compressor, the quantizer and the index port, where the wire was
  under 32 um. Repair swapped 7,539 cells to a faster Vt, and 4.61% of the
  cells are SLVT.
- The grid stage draws release 1.1's straps beside the SRAMs
  (``flow/sram_straps.tcl``, shared with the power-grid ECO), so every rail
  beside an SRAM is fed from both ends without an ECO.
- The grade has its own functional and shift constraints, and its sign-off
  configuration ``signoff/vpc_top_1200.toml`` with its limits
  ``signoff/vpc_top_1200.limits.toml``, which differ from the locked limits
  only where ``make check-limits-1200`` allows.

The floorplan, the file region, the cull operand registers, the clock tree
settings and the RTL are those of release 1.1. The abstract equals release
1.1's in its size, pins, pin shapes, pin order and M9 supply pins (``make
check-lef-1200``), and its views are committed in ``views/grade_1200/``.
``doc/integration.rst`` says what the GPU top sees differ.

Figures
~~~~~~~

Figures of the 1.2 GHz grade come from run q2, whose layout runs q1 and r13
made byte for byte, beside release 1.1's. Timing is sign-off's on extracted
parasitics with 5% OCV unless marked (flow).

================================ ===================== ======================== ======================== ========
Target                           Limit                 1.2 GHz grade            Release 1.1              Run
================================ ===================== ======================== ======================== ========
Compute clock at SS, 5% OCV      0.833 ns (0.938)      +25.8 ps, TNS 0          +30.9 ps                 q2
Fabric clock at SS, 5% OCV       1.25 ns               met                      met                      q2
One-cycle file read at SS        0.833 ns (0.938)      +100.2 ps (flow)         +116.3 ps (flow, r8)     q2
Hold at FF, SS                   8 ps uncertainty      +5.9 ps, +6.8 ps         +5.4 ps, +12.1 ps        q2
Scan shift at SS                 100 MHz               +238.0 ps; all 16        +228.7 ps; all 16        q2, q1
                                                       chains shift             chains shift
Triangle and vertex rates        1000 per mille        1000 and 1000            1000 and 1000            q2
Placed cells                     at most 96,000        46,760                   46,193                   q2
Standard-cell area                                     7,819 um2                7,796 um2                q2
Hold buffers                                           3,505                    2,905                    q2
SLVT share                       at most 25%           4.61% (13.30% LVT)       0% (7.17% LVT)           q2
Static IR drop                   3% per rail, 2.0%     1.73% VDD, 1.81% VSS     1.61% VDD, 1.69% VSS     q2
                                 goal
Power at TT, workload            none                  61.9 mW, 38.3 of it the  56.9 mW                  q2
                                                       SRAMs (estimate)
``clk`` insertion at SS          about 300 ps          296.5 ps, skew 41.4 ps   306.3 ps, skew 41.9 ps   q2
Pins, pin shapes, pin order      equal to release 1.1  equal                    (reference)              q2
Router violations, DRC           none                  0, 0                     0, 0                     q2
LVS, equivalence                 match                 match                    match                    q2
================================ ===================== ======================== ======================== ========

``runs/q1.rst`` and ``runs/q2.rst`` give the before and after table in full,
with the path groups, the power parts and the worst drop points.

Open for the grade
~~~~~~~~~~~~~~~~~~

27 of the 83 DRC windows that hold the grade's straps were never judged in
26 draws (``runs/d3.rst``). Hold at FF is +5.9 ps with 600 more hold buffers
than release 1.1, most at the SRAM inputs. The grade's SLVT cells turned out
not to be needed (run r12). ``make check-eco-damaged GRADE=1200`` fails,
because its slower copy finds no LVT or SLVT cell to slow on the grade's
worst FF path (``runs/r13.rst``). Release 1.3 answers the hold buffers, the
SLVT cells and the ECO check.

Release 1.1
-----------

Release 1.1 is commit ``559e119``, built and judged by run r11 (and commit
``0a44858``, the same but for ``make ci``, by run r10). It is release 1.0's
final layout with new supply metal beside the SRAMs: a ``VDD`` and a ``VSS``
strap on M5 over the row ends at each SRAM side whose rails were fed from one
end, 23 straps with 2,960 via stacks to the rails and 144 vias to M6, and 967
signal nets routed again around them. No cell was added, removed, resized or
moved. ``make grid-eco`` builds it from release 1.0's database
(``flow/grid_eco.tcl``), and ``make signoff`` builds both releases and signs
off both. Run g1 made release 1.1's layout from run r9's build and wrote its
recorded figures (``runs/g1.rst``).

.. image:: images/grid_eco_edge.png
   :alt: North end of u_pos_buf.u_ram3's east side before and after the ECO

The picture shows the north end of ``u_pos_buf.u_ram3``'s east side, 8 x 7.8
um, in release 1.0 and in release 1.1, with the two new straps over the row
ends (``make grid-picture``).

======================= ==================== ====================
Figure                  Release 1.0 (r8)     Release 1.1 (g1)
======================= ==================== ====================
Static drop, ``VDD``    1.78%                1.61%
Static drop, ``VSS``    2.68%                1.69%
Setup, func, SS         +30.9 ps             +30.9 ps
Hold, FF                +3.7 ps              +5.4 ps
Placed cells            46,193               46,193
Power at TT             56.94 mW             56.93 mW
======================= ==================== ====================

For the integration team the pins, the pin order and the abstract are
unchanged. The timing models keep every pin and arc, and 74 of the 6,444
tables of the SS model moved by more than 1 ps, at most 7.3 ps
(``doc/integration.rst``). Release 1.1's sign-off configuration holds the
layout to release 1.0's with a ``[frozen]`` table and to a drop of at most
2.0% on each rail, which leaves the GPU top 1.0% of the specification's 3%.
The table's items other than ``layers`` (cells, placement, netlist, clock
tree, pins, pin order, outline) hold the rest of release 1.0 unchanged. What
stays open is listed in the README under What is open.

Release 1.0
-----------

Release 1.0 is commit ``87326b7``, built and judged by run r9. It holds:

- the GDS, the netlist, the SPEF and the constraints of both modes at SS and
  FF, built by ``make handoff`` into ``build/handoff`` (build outputs, not
  committed), with every port budget resolved against a register of the
  final netlist, so that they read without the sign-off command;
- the LEF, the Liberty timing models at SS and FF and the pin order, committed
  in ``views/`` and held equal to the built ones by every sign-off run;
- the integration notes, ``doc/integration.rst``.

.. image:: images/vpc_top_routed.png
   :alt: Routed layout of vpc_top

The picture shows the routed design of release 1.0 (run r9): the
register-file fence on the west, the four position SRAMs in columns with the
two index SRAMs below them, and the east strip of drain, crossing and AXI
manager. Release 1.1 has the same cells in the same places. The picture is
drawn by ``make picture PICTURE_STAGE=eco`` and reduced to 640 pixels.

Run r9 built the release from a clean checkout of that commit. ``make
signoff SIGNOFF_FLAGS=--release`` ended in ``SIGNOFF PASS`` under the release
bars, with nothing open, and every own check passed. ``make handoff`` then
built the views and its four checks passed: the views agree with the final
DEF and with each other, the hand-off constraints give the committed
constraints' worst slack in every path group of both modes at SS and FF, each
timing model is within 1 ps or 1.5% of flat timing on every setup, hold,
clock-to-output and insertion arc, and a top with two copies of the block
links from the views and the kit alone and times every pin of both copies at
SS and FF. ``make handoff-damaged`` and ``make check-eco-damaged`` failed or
refused on their damaged inputs, as they must (``runs/r9.rst``).

Hold buffers
~~~~~~~~~~~~

The 46,193 placed cells hold 38,147 synthesized cells, the clock trees, 2,905
hold buffers and the repair buffers of placement and routing. The scan chains
follow the built clock trees, so that chain neighbours share a leaf buffer,
and hold is padded only where a path misses. Run r7 had 7,655 hold buffers,
most on scan links. ``runs/h1.rst`` gives the cause and ``runs/r8.rst`` the
figures before and after.

================ ======= =======
Hold buffers     r7      r8
================ ======= =======
Scan links       3,734   8
Port inputs      1,914   1,386
SRAM inputs      1,479   1,160
Functional       528     351
Total            7,655   2,905
================ ======= =======

Estimates
~~~~~~~~~

Estimated, not measured: every path through an SRAM and the SRAMs' power,
since their views are typical only, and the IR drop, which is fed over the
block's M9 pins. Sign-off's SRAM power is each SRAM's view at the workload's
activity plus the specification's 3.5 mW for each 256x128 and 2 mW for each
256x64 SRAM (``runs/q2.rst``).
