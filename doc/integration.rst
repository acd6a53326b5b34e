Sablefish-VPC integration notes
===============================

The GPU top carries two copies of ``vpc_top``, one per geometry pipe. Each
copy is a flat ASAP7 hard macro of 212.544 x 132.840 um with six SRAMs inside,
and has its own clock, reset, scan and supply pins. Nothing is shared between
the copies.

Release 1.1 is commit ``559e119``, built and signed off by run r11 under the
release bars. It is release 1.0's layout after a metal-only ECO of the power
grid beside the SRAMs, with the same cells in the same places and the same
pins. Release 1.0 is commit ``87326b7``, signed off by run r9; run r8 built
its final layout byte for byte and recorded its figures, and run g1 made
release 1.1's layout from it and recorded release 1.1's. Every figure from a
layout in these notes names the run that made it. Figures of r8 are release
1.0's and hold for release 1.1 too unless `Changes from release 1.0`_ says
otherwise. They are read from the ECO stage's database (``eco.def`` and its
SPEF), the pin order file, the chain record, the ECO stage's clock reports,
the hand-off views and the sign-off command's report, and those of g1 from
the same files of the power-grid ECO. Limits and budgets are the
specification's.

Release 1.2 is commit ``ea03c85``, signed off by run r13. It keeps releases 1.0
and 1.1 byte for byte and adds a 1.2 GHz grade of the block for the same
slot, which `The 1.2 GHz grade`_ describes. Its figures are those of run q2,
which r13 built again byte for byte.

Release 1.3 is a new layout of the 1.2 GHz grade with less power and area,
and keeps the 1.066 GHz builds byte for byte. `Release 1.3 of the grade`_
gives what the top sees move. Its figures are those of run u2.

Release 1.7 lays out both grades and the compact derivative again from the
RTL with three port faults mended, with the LEF and pin order of the earlier
releases. `Release 1.7: new layouts of all three`_ gives what the top sees
change, and its figures are those of runs v3 (1.066 GHz) and v2.

Release 1.4 adds the small-triangle cull to both grades by an ECO on the
layouts of releases 1.1 and 1.3, which stay buildable byte for byte.
`Release 1.4: small-triangle cull`_ gives what the top sees change. Its
figures are those of runs k5 (1.066 GHz) and k4 (1.2 GHz).

Changes from release 1.0
------------------------

Release 1.1 is a metal-only ECO of release 1.0's final layout. It keeps every
cell in its place and adds ``VDD`` and ``VSS`` straps on M5, with via stacks
down to the rails and up to M6, beside each side of each SRAM where the rows
end, and routes again the signal nets that the new metal blocked (run g1). It
changes nothing that the top connects to.

================== ==========================================================
View               Change from release 1.0
================== ==========================================================
Pins, pin order    none
Abstract           none but its header line
Timing models      the same pins and arcs. Read at zero slew and 4 fF, 74
                   of the SS model's 6,444 tables and 25 of the FF model's
                   moved by more than 1 ps, at most 7.3 ps on the setup and
                   hold of ``scan_in[6]``, and 4.8 ps on the clock-to-output
                   of ``pt_out_data[255]``, the most on a functional pin
                   (``make compare-views``)
Netlist            none but its header line
Constraints        the same budgets, resolved to reference registers that
                   the new database picks near the mean clock arrival
GDS, SPEF          the new supply metal, and 967 signal nets routed again
Clock arrivals     within 0.6 ps of release 1.0's at every corner
Static IR drop     see `Power`_
================== ==========================================================

The grid script of the floorplan (``flow/pdn.tcl``) does not draw these
straps. The next full layout should take them into it, so that the floorplan's
grid feeds every rail beside an SRAM from both ends and the ECO is not needed.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade of ``vpc_top`` runs ``clk`` at 0.833 ns and fits the slot
of release 1.1 unchanged. It is a full layout of the same RTL and the same
synthesized netlist on the same die, whose timing repair may use SLVT cells
and whose grid draws release 1.1's straps beside the SRAMs from the start
(run q2). Its views are in ``views/grade_1200/`` and its sign-off
configuration is ``signoff/vpc_top_1200.toml``. Build its other views with
``make handoff GRADE=1200``.

================== ==========================================================
View               Grade against release 1.1
================== ==========================================================
Pins, pin order    none, shown by ``make check-lef-1200``
Abstract           the same size, pins, pin shapes and M9 supply pins. The
                   obstructions add the two SLVT implant layers over the die
Timing models      the same pins and arcs, with the grade's delays and
                   insertion. Use the grade's own models
Constraints        ``clk`` at 0.833 ns, setup uncertainty 25 ps, port
                   budgets at the same share of the period (373 ps in,
                   333 ps out, 417 ps on the pass-through), crossings
                   bounded to 0.833 ns. ``aclk`` and scan shift as before
Netlist, GDS, SPEF a different layout, with its own cells and wires
Power at TT        61.9 mW for the workload at 0.833 ns, against 56.9 mW
Static IR drop     1.73% on ``VDD`` and 1.81% on ``VSS``, against 1.61%
                   and 1.69%, at the same worst points (see `Power`_)
Clock arrivals     ``clk`` at SS 296.5 ps mean, skew 41.4 ps, against
                   306.3 ps and 41.9 ps (release 1.1, r10)
================== ==========================================================

The top's own budgets must follow the grade. Each port budget of the block is
the same share of the ``clk`` period as in release 1.1, so the top's share of
each cycle shrinks with the period too. The grade's drop stays within the
block's share of 2.0%, and at 88 mA a copy the 7 mV left to the top is a
lumped resistance of about 79 mOhm on each rail from the top's supply to a
copy's pins, against 86 mOhm for release 1.1.

Release 1.3 of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 lays the grade out again from RVT and LVT cells alone, clocks its
SRAMs 35 to 68 ps before the registers' mean at SS, and pads hold with the
kit's delay cells (run u2). Pins, pin shapes, pin order and the M9 supply
pins are those of release 1.1 (``make check-lef-1200``). Replace the grade's
views with those in ``views/grade_1200/``.

================== ==========================================================
View               Release 1.3 against release 1.2 of the grade
================== ==========================================================
Pins, pin order    none
Abstract           none but the obstructions, which no longer carry the two
                   SLVT implant layers, as in release 1.1
Timing models      the same pins and arcs. Read at zero slew and 4 fF, 4,489
                   of the 6,444 SS tables and 4,149 of the FF tables moved
                   by more than 1 ps (``make compare-views GRADE=1200
                   VIEWS_BEFORE=ea03c85``)
Constraints        the same budgets, resolved to reference registers of the
                   new netlist
Power at TT        61.0 mW for the workload, against 61.9 mW
Static IR drop     1.76% on ``VDD`` at a clock buffer (183.0, 44.6 um) and
                   1.81% on ``VSS`` at ``u_idx_buf.u_ram1``, against 1.73%
                   and 1.81%
Clock arrivals     ``clk`` at SS 304.4 ps mean, skew 41.5 ps, against
                   296.5 ps and 41.4 ps
================== ==========================================================

The largest moves of the SS model are the ``scan_en`` setup checks, 786.8
to 1,116.6 ps, because the ``scan_en`` tree is RVT and LVT again as in
release 1.1 (1,050.0 ps there), and the ``aclk`` minimum period, 876.9 to
1,009.5 ps, still 240 ps inside the 1.25 ns period. At FF the largest move on
a functional pin is the clock-to-output of ``idx_ready``, 275.0 to 331.0 ps
(late, rising). Every arc is within 1 ps or 1.5% of flat timing. The hold
check of ``vtx_cfg`` was moved 3.85 ps at SS and 2.18 ps at FF onto flat
timing, where the router's model was pessimistic. Time the top again with
the new models. The block's share of the drop is unchanged at 2.0% on each
rail, which leaves the top 1.0%.

Release 1.4: small-triangle cull
--------------------------------

Release 1.4 adds the ``small`` field of the RASTER packet (``vtx_data[3]``)
to both grades, by an ECO on the released layouts: release 1.1's layout for
the 1.066 GHz grade and release 1.3's for the 1.2 GHz grade. With ``small``
= 1 a triangle is also culled when its bounding box holds no pixel center,
as the interface page states under Cull rules. No port, pin, pin shape or
pin order changes, and no released cell moved. Replace the views with those
in ``views/small_cull/`` (1.066 GHz) and ``views/grade_1200_small_cull/``
(1.2 GHz).

What the driver must know:

- The rule assumes one sample at each pixel center. Set ``small`` to 0 for
  a multisampled pass, and for any pass whose rasterizer samples elsewhere,
  or triangles that cover a sample will be lost.
- The rule reads the box of the quantized vertices, not clamped to the
  scissor. It never culls a triangle whose box holds a pixel center, so a
  sliver that crosses no center but whose box holds one is kept.
- ``small`` follows the batch state as ``mode`` and ``ccw`` do. A RASTER
  packet inside a batch applies from the next batch, and a compute reset sets
  ``small`` to 0.
- A culled triangle sets no error flag and takes no index record, exactly as
  one that misses the scissor. Records, their latency and the rates are those
  of the released builds.
- Releases 1.0 to 1.3 ignore bit 3 of RASTER. A driver that sets bit 3 for
  them, as random unused bits might, must expect no change from it. On release
  1.4 such a bit culls, so clear the unused bits.

================== ================================ ================================
View               1.066 GHz, against release 1.1   1.2 GHz, against release 1.3
================== ================================ ================================
Pins, pin order    none                             none
Abstract           none but its header line         none but its header line
Timing models      the same pins and arcs; 53 of    the same pins and arcs; 79 of
                   the 6,444 SS tables and 49 of    the SS tables and 61 of the FF
                   the FF tables move by more than  tables move by more than 1 ps
                   1 ps
Largest moves      ``scan_out`` clock-to-output up  ``scan_out`` clock-to-output up
                   to +33.9 ps at SS (the chains'   to +55.6 ps at SS; ``idx_data``
                   new inverters); ``tri_valid``    hold down to -16.9 ps at SS
                   +8.8 ps at SS; the ``clk``       (padded by the ECO's repair);
                   minimum period +21.2 ps at FF,   the ``clk`` minimum period
                   to 503.9 ps                      +14.0 ps at FF, to 463.1 ps
Power at TT        57.03 mW on the workload with    61.12 mW on the workload with
                   ``small`` = 1, against 56.93 mW  ``small`` = 1, against 61.01 mW
Static IR drop     1.606% on ``VDD``, 1.685% on     1.758% on ``VDD``, 1.811% on
                   ``VSS``, as before               ``VSS``, as before
Clock arrivals     ``clk`` at SS 306.4 ps mean,     ``clk`` at SS 304.5 ps mean,
                   skew 42.0 ps                     skew 41.5 ps
================== ================================ ================================

The moves were read with ``flow/compare_models.py`` at zero slew and 4 fF,
from the views of runs k5 and k4. The ``scan_out`` arcs move because each
chain that gained a register ends on a new inverter, and the ``tri_valid``
arc because the new logic taps the compute reset. Time the top again with
the new models. The block's share of the drop is unchanged at 2.0% on each
rail, which leaves the top 1.0%.
With ``small`` = 0, the released workload gives 57.06 mW at 1.066 GHz
(+0.23%) and 61.16 mW at 1.2 GHz (+0.25%) on the ECO layouts (``make
small-cull-power-off``), so a pass that leaves the field clear costs the top
a quarter of a percent.
Release 1.5: compact derivative
-------------------------------

Release 1.5 adds a second 1.066 GHz macro for a GPU whose slot for each
geometry pipe is smaller. It has the function of release 1.4, with the
``small`` field honored as that section states, the same ports, and the same
edges for each port, in a die a fifth smaller. It is a layout of its own, not
an ECO, so its pin positions, timing models and power are its own. Take its
views from ``views/compact/``. The released 1.066 GHz and 1.2 GHz macros are
unchanged.

================== ============================================================
View               Compact derivative against release 1.4 at 1.066 GHz
================== ============================================================
Macro name         ``vpc_top``, as before, so a top that holds both macros
                   must rename one of them in its own copy of the views
Outline            190.080 x 118.800 um (22,582 um2), against 212.544 x
                   132.840 um, 1.6:1, with the same M9 supply pins
Vertex and index   north on M5, at the same offsets (3.084 to 50.364 um)
Triangle, status   south on M5, 6.684 to 57.372 um (10.572 to 61.260)
Scan               south on M7, 6.928 to 183.376 um, one pair a sixteenth
Pass-through       west and east on M6, 18.384 to 83.920 um, four M6 tracks
                   (0.256 um) apart (20.560 to 102.480 um, 0.320 um apart)
AXI port           east on M4, 2.172 to 21.564 um at the south end, two M4
                   tracks (0.096 um) apart (27.804 to 105.372 um, 0.384 um)
Timing models      the same pins and arcs; 4,416 of the 6,444 SS tables and
                   3,900 of the FF tables move by more than 1 ps
Largest moves      ``axi_awaddr[19]`` clock-to-output +143.3 ps at SS (317.0
                   to 460.3 ps); ``scan_en`` setup up to +257.0 ps at SS;
                   ``idx_data[0]`` setup -72.0 ps at FF
Power at TT        57.05 mW on the patched workload, against 57.03 mW
Static IR drop     1.262% on ``VDD``, 1.406% on ``VSS``, against 1.606% and
                   1.685%
Clock arrivals     ``clk`` at SS 319.1 ps mean, skew 50.0 ps, against 307.9
                   and 41.1 ps
================== ============================================================

The figures are run m3's sign-off and views; the moves were read with
``flow/compare_models.py`` from ``views/small_cull/`` to ``views/compact/``.
The pin order along each edge is the released one, so the pin order file's
columns and the checks of this page hold, but every offset on the south,
west and east edges moved, and the AXI pins stand closer than before: route
the top's AXI bus to the south end of the east edge. The macro meets every
port budget of the 1.066 GHz grade, so the top's own constraints stand, but
time the top again with the new models. The block's share of the drop stays
2.0% on each rail, which leaves the top 1.0%, as for the released macros.

Release 1.6: compact derivative, new layout
-------------------------------------------

Release 1.6 replaces the compact derivative's layout. What the GPU top sees of
the macro stays as in release 1.5: the outline, the LEF (byte for byte), the
pin order file and every pin position, the supply pins, the macro name and
the block's 2.0% share of the drop on each rail. Take the new timing models
and power from ``views/compact/`` and time the top again with them.

================== ============================================================
View               Release 1.6 against release 1.5
================== ============================================================
LEF, pin order     unchanged, byte for byte
Timing models      the same pins and arcs; 4,342 of the 6,444 SS tables and
                   4,003 of the FF tables move by more than 1 ps
Largest moves      AXI clock-to-output earlier, up to -180.8 ps at SS
                   (``axi_wdata[68]``, 478.5 to 298.7 ps); ``idx_last`` setup
                   +61.2 ps at SS (-81.0 to -19.8 ps); ``vtx_last`` hold
                   +21.6 ps at SS
AXI outputs        every ``axi_awaddr`` bit within 12.1 ps of release 1.4's
                   1.066 GHz macro at SS (``axi_awaddr[19]`` 315.6 ps)
Power at TT        56.74 mW on the patched workload, against 57.05 mW
Static IR drop     1.258% on ``VDD``, 1.398% on ``VSS``, against 1.262% and
                   1.406%
Clock arrivals     ``clk`` at SS 311.5 ps mean, skew 39.8 ps, against 319.1
                   and 50.0 ps
================== ============================================================

The figures are run n5's sign-off and views, and the moves were read with
``flow/compare_models.py`` from release 1.5's models to release 1.6's. Every
port budget of the 1.066 GHz grade is still met, so the top's constraints
stand.

Release 1.7: new layouts of all three
-------------------------------------

Release 1.7 replaces the layouts of the 1.066 GHz grade, the 1.2 GHz grade
and the compact derivative. The function is release 1.4's with three mends
at the ports, which the interface page states: every AXI output and
``pt_out_valid`` are 0 from the edge at which their reset takes effect, and
a position block is never sent under an index burst's address. What the top
connects to stays: the outline, the LEF of each (byte for byte but for the
1.066 GHz file's header line), the pin order files, the supply pins, the
macro name and the 2.0% share of the drop on each rail. Take the timing
models and power from ``views/``, ``views/grade_1200/`` and
``views/compact/``, and time the top again with them.

================== ============================================================
View               Release 1.7 against releases 1.4 and 1.6
================== ============================================================
LEF, pin order     unchanged
Timing models      the same pins and arcs; at SS 3,958 (1.066 GHz), 4,024
                   (1.2 GHz) and 3,837 (compact) of the 6,444 tables move by
                   more than 1 ps
AXI outputs        later by the reset gate: worst clock-to-output at SS
                   477.6 ps (``axi_wdata``, from 449.2) at 1.066 GHz, 616.5 ps at 1.2 GHz
                   (``axi_awvalid``, from 416.0) and 494.3 ps in the
                   derivative (``axi_wvalid``, from 420.1), within the
                   port's 712 ps
Power at TT        56.71 mW, 60.55 mW and 56.34 mW on the workload
Static IR drop     1.61% and 1.69% at 1.066 GHz, 1.74% and 1.82% at 1.2 GHz,
                   1.26% and 1.40% in the derivative
Clock arrivals     ``clk`` at SS 309.7 ps, 34.5 ps, 306.4 ps (skew 45.7 ps) and
                   316.5 ps (43.3 ps)
================== ============================================================

The moves were read with ``flow/compare_models.py`` at 4 fF, from the views of
release 1.4 (runs k5 and k4) and release 1.6 (run n5) to those of runs v3 and
v2. Every port budget is still met, so the top's constraints stand. The
registers that drive the AXI outputs are renamed (``u_stream.u_axi.awaddr_q``
in place of ``axi_awaddr``, and so for each), and each output passes a gate
of the synchronized fabric reset, whose tree the clock-to-output arcs now
include.

Placing the copies
------------------

Place both copies R0. In R0 the ports face the edges that the specification
gives them: the vertex and index ports north, the triangle, status and scan
ports south, the AXI port east, and the pass-through in on the west edge and
out on the east edge. The pin offsets in these notes and in the pin order file
are given for R0. A mirrored copy would swap two of these edges, and a rotated
copy would also turn the block's M9 supply pins across the kit's vertical M9.
The abstract carries no ``SYMMETRY`` statement.

Keep the top's standard cells 1.08 um (four rows) away from each copy, the
same halo that the block keeps around its own SRAMs. The block's cells stand
at least 1.08 um inside the die and its supply straps about 1 um. Its signal
wires come closer on the south edge, where the router ran a few nets along the
edge on M3 to M7, the nearest with its centre line 0.08 um from the edge. On
the other edges they stay 0.6 um or more inside, apart from the wires that
reach the pins (r8). Because the abstract's obstructions reach the die edge,
a top router keeps its spacing from these wires, but no shape of the top may
come closer to the south edge than the spacing rule of its layer.

The abstract blocks M1 to M9 over the whole die apart from the pins, so none
of the top's wires may cross a copy on these layers, and the top's signals are
routed around it. Inside, the block routes signals on M2 to M7 and keeps M8
and M9 for its own power grid (M8 straps 1.6 um wide every 21.6 um, and the
M9 straps that are its supply pins). The abstract leaves V9 and the Pad layer
above M9 free, so bumps or a Pad-layer grid of the top may lie over a copy.

Each pin sits on a layer whose preferred direction crosses its edge (M5 and
M7 on the north and south edges, M4 and M6 on the west and east edges), so the
top reaches every pin with a straight wire. A pin is one track wide and
reaches 0.256 um into the die.

Power
-----

The block has one supply net, ``VDD``, and one ground net, ``VSS``. Each has
ten pins on M9, vertical straps 1.6 um wide that run from 1.071 um to
131.769 um above the south edge, one of each net every 21.6 um (r8).

======= ============================================= ===============
Net     Left edge of each strap, from the west edge   Width, pitch
======= ============================================= ===============
``VSS`` 5.68 um, then every 21.6 um to 200.08 um      1.6 um, 21.6 um
``VDD`` 8.88 um, then every 21.6 um to 203.28 um      1.6 um, 21.6 um
======= ============================================= ===============

Feed each pin along its length from above, with V9 vias from the top's bumps
or Pad-layer grid. An M9 strap of the top can't run onto the pins from
outside, because the pins end 1.071 um inside the north and south edges and
the abstract blocks M9 in that margin. If you place the copies with their
origins a multiple of 21.6 um apart in x, one grid of the top lands on the
pins of both.

Inside the block the current runs from the M9 pins down through M8 and M7
straps every 21.6 um, M6 straps every 10.8 um and M5 straps every 10.8 um to
the M2 and M1 rails of the rows, with a via stack at each place where an M5
strap crosses a rail of its net. The SRAMs are fed by M5 straps of their own
over their M4 supply stripes, joined to the M6 straps above them. Where a row
ends at an SRAM's halo, release 1.0 left the rail fed from its other side
only, up to 7.5 um away. Release 1.1 adds a ``VDD`` and a ``VSS`` strap on M5
over the row ends beside each SRAM side, with the core grid's via stacks, so
that every rail is fed from both ends (`Changes from release 1.0`_).

The static IR drop limit of the specification is 3% of the supply on each
rail, 21 mV at 0.70 V, and in a hierarchy the drops of the levels add.
Sign-off solved the block's grid with every point of its twenty M9 pins held
at the ideal supply, not with bump positions, so the drop from the top's
supply to any point of a pin, the drop along the pin itself included, belongs
to the top. The analysis ran at 0.70 V with the power of the sustained
workload at TT, 56.9 mW a copy (about 81 mA), and its drops are estimates
(see `Estimates`_).

The block's own share is 2.0% on each rail, which leaves the top 1.0%, 7 mV,
for its bumps and grid down to the block's pins. The split follows the
resistance of the paths. Inside the block the current reaches the cells
through M1 and M2 rails 18 nm wide, while the top's share runs in M9 and the
Pad layer, 1.6 um wide and wider. For 81 mA a copy, 7 mV is a lumped
resistance of about 86 mOhm on each rail from the top's supply to a copy's
pins, which the top's grid must not exceed. Release 1.1 meets the 2.0% as a
goal of its sign-off configuration, and release 1.0 did not.

======= ======================= ======================= ======================================= ===================
Rail    Release 1.0 (r8)        Release 1.1 (g1)        Worst point in release 1.1              Left for the top,
                                                                                                release 1.1
======= ======================= ======================= ======================================= ===================
``VDD`` 12.5 mV, 1.78%          11.2 mV, 1.61%          ``u_stream.u_idx_buf.u_ram0``           9.8 mV, 1.39%
                                                        (95.6, 22.3 um)
``VSS`` 18.8 mV, 2.68%          11.8 mV, 1.69%          ``u_stream.u_idx_buf.u_ram1``           9.2 mV, 1.31%
                                                        (120.7, 21.9 um)
======= ======================= ======================= ======================================= ===================

In release 1.0 both worst points lay at one clock buffer of the SRAMs, just
east of ``u_stream.u_pos_buf.u_ram3`` and 6 um below the north edge, on rails
fed from the east alone. In release 1.1 the worst points are the supply pins
of the two index SRAMs, which their own M5 straps feed, and no row within
reach of an SRAM is among them. Hold the top's drop to each copy's pins within
the 7 mV above.

Pins
----

The pins stand along each edge in the order below, bus bits lowest first.
Groups that share an edge on different layers interleave. Offsets are the
pin centres in um along the edge from the die's south-west corner (r8).

===== =============== ====== ========================================== ==================
Edge  Direction       Layer  Pins in order                              Offsets (um)
===== =============== ====== ========================================== ==================
north west to east    M5     ``vtx_valid``, ``vtx_ready``, ``vtx_cfg``, 3.084 to 50.364,
                             ``vtx_last``, ``vtx_data``,                pitch 0.384
                             ``idx_valid``, ``idx_ready``,
                             ``idx_last``, ``idx_data``, ``clk``,
                             ``rst_n``
south west to east    M5     ``tri_valid``, ``tri_ready``,              10.572 to 61.260,
                             ``tri_data``, ``stat_idle``,               pitch 0.384
                             ``stat_flush_done``, ``stat_error``
south west to east    M7     ``scan_in[0]``, ``scan_out[0]``,           7.632 to 205.136,
                             ``scan_in[1]`` and so on to                see `Scan`_
                             ``scan_out[15]``, a pair in every
                             sixteenth of the width
south                 M7     ``scan_en``                                62.928
west  south to north  M6     ``pt_in_data``, ``pt_in_valid``            20.560 to 102.480,
                                                                        pitch 0.320
east  south to north  M6     ``pt_out_data``, ``pt_out_valid``          20.560 to 102.480,
                                                                        pitch 0.320
east  north to south  M4     ``aclk``, ``aresetn``, ``axi_awvalid``,    105.372 to 27.804,
                             ``axi_awready``, ``axi_awaddr``,           pitch 0.384
                             ``axi_awlen``, ``axi_wvalid``,
                             ``axi_wready``, ``axi_wlast``,
                             ``axi_wstrb``, ``axi_wdata``,
                             ``axi_bvalid``, ``axi_bready``,
                             ``axi_bresp``
===== =============== ====== ========================================== ==================

The block issues only INCR bursts of 16-byte beats with one ID. Tie the
fabric's AW attributes that have no pin as the interface page says.

Pin order file
~~~~~~~~~~~~~~

The floorplan writes the pin order file, ``vpc_top.pins``, with one line for
each signal pin (1,006 lines in r8), such as::

    north M5 49.980 clk
    west M6 102.480 pt_in_valid

The fields are the edge (``north``, ``south``, ``east`` or ``west``), the
layer, the offset of the pin's centre in um along its edge from the die's
south-west corner (x on the north and south edges, y on the west and east
edges), and the port, with a bus bit in brackets. The lines are sorted by
offset, so the edges interleave. The supply pins are not listed. The released
copy in ``views/`` starts with two comment lines. ``make check-floorplan`` and
``make check-floorplan-final`` hold the placed and the routed layout to the
order above and to this file within 0.01 um.

Clocks
------

``clk`` (1.066 GHz) and ``aclk`` (800 MHz) are asynchronous to each other and
each has its own tree inside the block. The ECO stage's clock reports of r8
give these arrivals at the register clock pins, taken as the middle of the
early and the late arrival, with the driving buffer of the constraints on the
clock pin:

======== ====== ============== ================ ======= ===================
Clock    Corner Mean arrival   Earliest, latest Skew    Port registers
                                                        from the mean
======== ====== ============== ================ ======= ===================
``clk``  SS     306.4 ps       293.1, 334.9 ps  41.8 ps -11.5 to +15.9 ps
``clk``  FF     171.6 ps       160.6, 188.1 ps  27.6 ps -6.0 to +6.1 ps
``aclk`` SS     187.9 ps       179.2, 191.7 ps  12.6 ps -8.7 to +3.9 ps
``aclk`` FF     103.2 ps       95.5, 108.3 ps   12.7 ps -7.7 to +5.0 ps
======== ====== ============== ================ ======= ===================

The ``clk`` tree reaches 10,605 register pins, 828 of them port registers, and
the ``aclk`` tree 293, 272 of them port registers. The six SRAM clock pins are
reported apart and arrive 4.8 to 18.5 ps after the ``clk`` mean at SS.

The timing models carry the insertion that the top must balance against. It
is the nominal arrival of the rising edge at the register and SRAM clock pins,
counted from the block's clock pin at zero slew without a driving cell. The
reports' figures above differ, because they include the driving buffer of the
constraints, take the middle of the derated early and late arrivals and leave
out the SRAMs.

======== ====== ================= =================
Clock    Corner Earliest (ps)     Latest (ps)
======== ====== ================= =================
``clk``  SS     264.9             330.2
``clk``  FF     147.6             190.8
``aclk`` SS     155.0             182.4
``aclk`` FF     84.4              103.4
======== ====== ================= =================

Each synchronous port budget counts from the clock arrival at one reference
register of its clock, the register whose arrival at that corner lies nearest
the mean of all registers of that clock. The sign-off command's SDC helper
picks it, and at SS it picks another register than at FF. The hand-off
constraints name these pins and give their arrivals, with the 5% derates, in
their header (run v3):

====== ======== ====================================================================== =============== ========
Corner Clock    Reference pin                                                          Early, late     Mean
====== ======== ====================================================================== =============== ========
SS     ``clk``  ``u_pt.u_stage1.out_data[155]$_DFF_P_/CLK``                            280.4, 336.9 ps 308.6 ps
SS     ``aclk`` ``u_stream.u_axi.wdata_q[67]$_DFF_P_/CLK``                             167.0, 203.6 ps 185.3 ps
FF     ``clk``  ``u_stream.u_compress.u_queue.g_entry[1].block_value[18]$_DFF_P_/CLK`` 158.3, 188.5 ps 173.4 ps
FF     ``aclk`` ``u_stream.u_axi.awlen_q[3]$_DFF_P_/CLK``                              88.4, 105.6 ps  97.4 ps
====== ======== ====================================================================== =============== ========

These are the router's picks on its own extraction. Sign-off, on its
extraction, read the means of run v3 as 309.7 ps (``clk``) and 183.8 ps
(``aclk``) at SS and 174.8 ps and 96.9 ps at FF, within 2 ps of those above.

Balance the top's trees against the insertion, so that the top's tree reaches
each copy's ``clk`` and ``aclk`` pins earlier than the top's own registers by
about the insertion of that corner. The block's port registers then switch
with the top's registers that they talk to. A top that delivers the clock to
the pin at the same time as to its own registers leaves every input short of
hold by about the insertion, which the two-copy test top shows (see `Test
top`_). Timing the top with propagated clocks and the models shows what
remains. Each path between a register of the top and a port register carries
the 5% derate on both clock legs, about 10% of the insertion in all (31 ps for
``clk`` at SS).

The budgets below are the part of the period that the top may use outside the
block, counted from the reference register. Every minimum budget is 0 ps.

=================================================== ========== ==============================
Ports                                               Clock      Budget for the top
=================================================== ========== ==============================
``vtx_valid``, ``vtx_cfg``, ``vtx_last``,           ``clk``    420 ps to the pin
``vtx_data``, ``idx_valid``, ``idx_last``,
``idx_data``, ``tri_ready``
``vtx_ready``, ``idx_ready``, ``tri_valid``,        ``clk``    375 ps from the pin
``tri_data``, ``stat_idle``, ``stat_flush_done``,
``stat_error``
``pt_in_valid``, ``pt_in_data``                     ``clk``    470 ps to the pin
``pt_out_valid``, ``pt_out_data``                   ``clk``    470 ps from the pin
``axi_*`` inputs and outputs                        ``aclk``   500 ps each way
``scan_in``, ``scan_out``                           the chain  420 ps to and 375 ps from the
                                                    clock      pin in functional mode, 2.5 ns
                                                               each way in scan shift
``rst_n``, ``aresetn``                              own clock  asynchronous, see `Resets`_
``scan_en``                                         none       not timed, see `Scan`_
=================================================== ========== ==============================

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both
are active low and asynchronous. Each is synchronized inside the block by two
registers of its own clock, so a reset takes effect on the second rising edge
after it is asserted and ends on the second rising edge after it is released.
Hold each reset asserted for at least four cycles of its own clock: 3.75 ns for
``rst_n`` and 5.0 ns for ``aresetn``.

=========== ==================================================================
Reset alone What it does
=========== ==================================================================
``rst_n``   Every ``clk`` register returns to its reset state. The register
            file, the batches, the cull pipeline and both streams' banks are
            emptied, the configuration returns to its reset values and the
            error flags are cleared. Data not yet in memory are lost. The
            fabric side finishes the bursts whose addresses it issues until
            the reset reaches it, as the interface page states under Compute
            reset alone, and drops the rest. ``vtx_ready``, ``idx_ready``,
            ``tri_valid`` and ``pt_out_valid`` are 0 from the edge at which
            the reset takes effect until it ends, and both ready outputs are 1
            in the first cycle after it.
``aresetn`` The compute side and the tiler stream keep running. Every AXI
            output, ``axi_bready`` included, is 0 from the edge at which the
            reset takes effect until it ends. Until then, two ``aclk`` edges
            after ``aresetn`` falls, ``axi_awvalid`` and ``axi_wvalid`` may
            still be 1, so the subordinate must take no transfer while
            ``aresetn`` is low. Each bank
            with an unanswered burst is written again from its start once the
            reset has ended, so the memory image ends complete and exact. The
            vertex and index ports back-pressure while the banks wait.
            ``stat_error[2]`` is cleared.
=========== ==================================================================

The resets need no order and may overlap in any way. The crossing between the
domains is never cleared from one side alone. A reset of either side stops
that side, and the two sides clear the crossing by a handshake that completes
only when both are out of reset. The ports do not wait for the handshake,
only the drain does. After scan shift, reset both domains before functional
operation.

The functional constraints bound each reset input to one ``clk`` period
(938 ps) from its pin to the first synchronizer stage, and check no hold on
it. Route the resets as ordinary asynchronous nets, with no balancing. The
shift constraints time ``rst_n`` and ``aresetn`` as ordinary inputs with the
2.5 ns budget, because the tester drives them while the chains shift.

Pass-through
------------

The shader cluster's attribute return bus (``pt_in_valid`` and 256 bits of
``pt_in_data``) enters on the west edge and leaves on the east edge as
``pt_out_valid`` and ``pt_out_data``, two ``clk`` cycles later. Both edges
carry the bus on M6 at the same offsets, bit ``i`` at 20.560 + 0.320 ``i`` um
from the south-west corner and the valid at 102.480 um (r8). Each bit
therefore leaves on the track it entered on, and a neighbour whose pins sit at
these offsets joins the bus with straight M6 wires on either side.

The two register stages are the block's own (``u_pt``). Each is 257 bits with
a clock gate that ``valid`` opens, so its data registers load only on a valid
beat or during a compute reset, and ``rst_n`` clears the valid of both through
a synchronizer of the pass-through's own beside stage 1 (``u_pt.u_reset``). Stage
0 stands in a column 2.2 to 4.3 um from the west edge, 20.5 to 112.3 um above
the south edge, and stage 1 in one 2.2 to 3.8 um from the east edge, 20.5 to
102.6 um above it, level with the pins (r8). The wires between the stages run
almost entirely on M6 (52.5 of 54.4 mm in r8).

===================================== ======================= ================ ===============
Path                                  Budget                  Setup slack, SS  Hold slack, FF
                                                              (r8)             (r8)
===================================== ======================= ================ ===============
``pt_in_*`` pins to stage 0           470 ps input delay      +118.6 ps        +13.3 ps
Stage 0 to stage 1, across the die    one ``clk`` period      +301.9 ps        +81.4 ps
Stage 1 to the ``pt_out_*`` pins      470 ps output delay     +281.2 ps        +50.6 ps
===================================== ======================= ================ ===============

The slacks are sign-off's, with extracted parasitics and 5% OCV. The worst
input path for setup is ``pt_in_valid`` to the enable of stage 0's clock gate,
and for hold ``pt_in_valid`` to the valid register of stage 0.

Scan
----

Every register of the block is a scan flop on one of 16 chains, 10,910 in all.
The chains never mix clocks: chains 0 to 13 shift on ``clk`` and chains 14 and
15 on ``aclk``. Chain ``k`` has its ``scan_in[k]`` and ``scan_out[k]`` pins
next to each other on the south edge (run v3).

===== ======== ====== ========================
Chain Clock    Flops  ``scan_in``, ``scan_out``
                      offsets (um)
===== ======== ====== ========================
0     ``clk``  759    7.632, 7.888
1     ``clk``  759    20.816, 21.072
2     ``clk``  758    33.936, 34.192
3     ``clk``  758    47.056, 47.312
4     ``clk``  758    60.240, 60.496
5     ``clk``  758    73.360, 73.616
6     ``clk``  758    86.544, 86.800
7     ``clk``  758    99.664, 99.920
8     ``clk``  759    112.848, 113.104
9     ``clk``  759    125.968, 126.224
10    ``clk``  758    139.152, 139.408
11    ``clk``  759    152.272, 152.528
12    ``clk``  758    165.456, 165.712
13    ``clk``  758    178.576, 178.832
14    ``aclk`` 147    191.696, 191.952
15    ``aclk`` 146    204.880, 205.136
===== ======== ====== ========================

Shift at 100 MHz (10 ns) on both clocks. Because no chain mixes clocks,
``clk`` and ``aclk`` need no phase relation while shifting. Sign-off times
the shift mode at SS, TT and FF.

The chains invert. Every scan flop is an SDFH, which has only an inverted
output (QN), so each link of a chain inverts the bit that it passes on. A flop
at an odd position, counting from 0 at ``scan_in``, loads the complement of
the bit that you shift in for it and also returns its state inverted at
``scan_out``. The cell that drives ``scan_out`` (an inverter after an odd
number of flops, a buffer after an even number) makes ``scan_out`` equal to
``scan_in`` delayed by the chain length, which ``make check-scan`` shows in
simulation.

The chains are stitched by location after placement, and the clock tree stage
orders them again along the built trees, so their order belongs to one layout.
Each clock's tree is walked depth first and cut into that clock's chains, so
that neighbours in a chain mostly hang on the same clock net (491 links
between two clock nets in run v3, against 5,595 in the first stitch). The tree
stage writes the order to ``scan_chains_cts.txt`` beside the final database.
``scan_chains.txt`` beside it holds the first stitch, which no longer matches
the layout. In the record, a line ``chain 0 clock clk length 759`` is followed
by one line for each flop, with its position, ``true`` or ``inverted``, and
its instance name. Take the record from the same run as the views. No chain
ends on a synchronizer's first stage.

===== ====================================================================== ======================================================================
Chain First flop, at position 0                                              Last flop, before ``scan_out``
===== ====================================================================== ======================================================================
0     ``u_pt.u_stage0.out_data[246]$_DFF_P_``                                ``u_vrf.g_entry[31].data[31]$_DFF_P_``
1     ``u_tri_out.skid_data[114]$_DFF_P_``                                   ``u_vrf.g_entry[25].data[41]$_DFF_P_``
2     ``u_vrf.g_entry[25].data[11]$_DFF_P_``                                 ``u_cull.t3_min_y[14]$_DFF_P_``
3     ``u_stream.u_compress.u_queue.g_entry[2].widths_value[17]$_DFF_P_``    ``u_vrf.g_entry[16].data[17]$_DFF_P_``
4     ``u_cull.t3_min_y[15]$_DFF_P_``                                        ``u_cull.t4_tag[2]$_DFF_P_``
5     ``u_vrf.g_entry[31].data[30]$_DFF_P_``                                 ``u_batch.number[67]$_DFFE_PP_``
6     ``u_vrf.g_entry[16].data[37]$_DFF_P_``                                 ``u_pt.u_stage0.out_data[247]$_DFF_P_``
7     ``u_batch.number[68]$_DFFE_PP_``                                       ``u_tri_out.skid_data[116]$_DFF_P_``
8     ``u_cull.t4_tag[1]$_DFF_P_``                                           ``u_stream.u_idx_buf.record_next[14]$_DFFE_PP_``
9     ``u_stream.u_cdc.u_data_fifo.storage[9][101]$_DFFE_PP_``               ``u_stream.u_cdc.u_command_fifo.storage[3][4]$_DFFE_PP_``
10    ``u_stream.u_idx_buf.record_next[15]$_DFFE_PP_``                       ``u_stream.u_cdc.u_data_fifo.storage[6][100]$_DFFE_PP_``
11    ``u_stream.u_cdc.u_data_fifo.storage[6][53]$_DFFE_PP_``                ``u_vrf.g_entry[29].data[49]$_DFF_P_``
12    ``u_stream.u_drain.idx_mem[1]$_DFFE_PP_``                              ``u_stream.u_cdc.u_data_fifo.storage[11][101]$_DFFE_PP_``
13    ``u_stream.u_cdc.u_command_fifo.storage[3][3]$_DFFE_PP_``              ``u_stream.u_cdc.u_data_fifo.storage[8][53]$_DFFE_PP_``
14    ``u_stream.u_axi.wdata_q[108]$_DFF_P_``                                ``u_stream.u_axi.queue_upper[1]$_DFFE_PP_``
15    ``u_stream.u_axi.awaddr_q[1]$_DFF_P_``                                 ``u_stream.u_axi.wdata_q[115]$_DFF_P_``
===== ====================================================================== ======================================================================

``scan_en`` is not timed in either mode. The functional constraints hold it at
0 and the shift constraints at 1, so its budgets time nothing. Its buffer tree
reaches the last of its 10,979 enable pins (scan flops and clock gates)
1.22 ns after the pin at SS and 0.64 ns at FF, with the 5% late derate and the
constraints' driving buffer. These arrivals were measured once on the r8
layout with ``scan_en`` freed from case analysis, outside sign-off. The tree
is slower than a ``clk`` period, so change ``scan_en`` only at the shift rate,
midway between two clock edges. Hold it at 0 in functional operation.

Estimates
---------

The six SRAMs have typical views only (0.70 V, 25 C), and every corner uses
them. These figures rest on them and are estimates:

- the timing of every path to or from an SRAM pin, at every corner, which the
  constraints derate by 10% rather than 5% to allow for the missing corners
- the power of a copy, 56.9 mW at TT on the sustained workload (r8), of which
  sign-off counts 6.5 mW for each 256x128 SRAM and 5.0 mW for each 256x64
  SRAM, 36.1 mW in all
- the static IR drop and the share of the 3% left to the top (`Power`_)

No port path starts or ends at an SRAM (r8). The port budgets and the port
arcs of the timing models therefore rest on the kit's cell views, apart from
the load of the SRAM clock pins on the ``clk`` tree.

Hand-off views
--------------

``make handoff`` writes the views of the ECO stage's database (``eco.odb``
with its SPEF and netlist) into ``build/handoff`` and then runs four checks on
them, each even when another fails. Make builds the layout first where it is
missing or out of date. All views describe one database, so take them from one
run. ``make views`` copies the abstract, both timing models and the pin order
file into ``views/``, which is the released folder and is committed. The
other views are rebuilt from the same commit with ``make handoff``.

=============== ==================== ========= =====================================
View            File                 In        Contents
                                     ``views``
=============== ==================== ========= =====================================
Abstract        ``vpc_top.lef``      yes       Size, every pin, and obstructions on
                                               M1 to M9 over the whole die
Timing models   ``vpc_top_SS.lib``,  yes       One for each corner (SS 0.63 V
                ``vpc_top_FF.lib``             100 C, FF 0.77 V 0 C), both modes
Pin order       ``vpc_top.pins``     yes       See `Pin order file`_
Layout          ``vpc_top.gds``      no        GDS of the final layout. The SRAMs
                                               are empty cells, because the PDK
                                               has no layout for them
Netlist         ``vpc_top.v``        no        Verilog of the final layout, scan
                                               chains stitched
Parasitics      ``vpc_top.spef``     no        Extracted from the final layout
Constraints     |constraints|        no        One file for each mode and corner
=============== ==================== ========= =====================================

Constraints
~~~~~~~~~~~

The committed constraints (``constraints/vpc_top.func.sdc`` and
``vpc_top.shift.sdc``) source the sign-off command's SDC helper, which places
each port budget at the reference register of the database that it reads, so
they can be read only where that command is installed. The hand-off files
hold what the router's timer makes of them on the final database, one file
for each mode and corner. Each budget counts from the clock pin of the
reference register of the final netlist (``-reference_pin``), because the
helper picks another register at SS than at FF, and because a plain number
would lose the clock reconvergence credit that the timer gives an output path
on the clock path that it shares with the reference register. Each file's
header gives the reference pins and their arrivals (see `Clocks`_).

The written files carry no comments, so the reasons for their exceptions
stand here:

================================================= ====================== ====================================================
Exception                                         Files                  Reason
================================================= ====================== ====================================================
``set_max_delay 938 -ignore_clock_latency``       all four               The clocks are asynchronous. Gray pointers,
between ``clk`` and ``aclk``, both ways                                  synchronized levels and the FIFO words that a
                                                                         synchronized pointer releases cross here. Each path
                                                                         is bounded to one ``clk`` period, so that no word
                                                                         arrives later than the pointer that announces it
``set_false_path -hold`` between ``clk`` and      all four               Hold has no meaning between asynchronous clocks
``aclk``, both ways
``set_max_delay 938 -ignore_clock_latency`` from  ``func_SS``,           Both resets are asynchronous and reach only the
``rst_n`` and ``aresetn``                         ``func_FF``            first stage of their synchronizers. The bound
                                                                         ignores clock latency, so these inputs carry a
                                                                         plain 420 ps input delay, not one from a reference
                                                                         pin
``set_false_path -hold`` from ``rst_n`` and       ``func_SS``,           Hold has no meaning for an asynchronous input
``aresetn``                                       ``func_FF``
``set_case_analysis`` on ``scan_en``              all four               0 in functional mode, 1 in scan shift
================================================= ====================== ====================================================

In scan shift both resets are ordinary inputs with the 2.5 ns budget (see
`Resets`_).

Timing models
~~~~~~~~~~~~~

One model for each corner serves both modes. It is written from the
functional constraints of that corner without their driving cells and port
budgets, with ``scan_en`` free and without the exceptions of ``rst_n`` and
``aresetn``. The model therefore has setup and hold arcs from ``scan_en`` to
both clocks, and ordinary setup and hold arcs on both resets. In functional
mode, treat ``rst_n`` and ``aresetn`` as asynchronous in the top, as the
block's own constraints do. ``axi_bresp[0]`` has no arc, because the block
never reads it.

The delay arcs (clock to output, and the insertion of each clock) are nominal,
so that the top's derates apply to them. The setup and hold arcs carry the
block's 5% derates. Each model is checked against flat timing of the final
database at its corner, at zero slew and a 4 fF load. The router's models were
short of flat timing on the setup of a few AXI inputs, whose worst paths run
through an adder, so ``flow/pad_model.py`` moves every table that is
outside the tolerance onto flat timing and prints each move. On r8 it moved
two tables at each corner:

=============== ================= ========== ==========
Pin             Table             SS         FF
=============== ================= ========== ==========
``axi_awready`` setup, rising     +13.8 ps   +6.7 ps
``axi_wready``  setup, falling    +13.4 ps   +6.6 ps
=============== ================= ========== ==========

Checks
~~~~~~

======================== ============================================================ ====================
Target                   Passes when                                                  r8
======================== ============================================================ ====================
``handoff-views-check``  the abstract has the size and pins of the final layout, the  passed
                         GDS has the one top cell ``vpc_top`` with the die as its
                         outline, the layout's cells and a label on every pin, the
                         netlist and both models have exactly the abstract's signal
                         pins, and the FF model has the higher supply and the shorter
                         clock-to-output on every triangle output
``handoff-sdc-check``    every path group has the same worst setup and hold slack,    passed, 0.000 ps in
                         within 0.1 ps, under each hand-off constraints file as       every group
                         under the committed one
``handoff-model-check``  every setup, hold, clock-to-output and insertion arc of      passed
                         each model is within 1 ps or 1.5% of flat timing at its
                         corner
``handoff-top``          the two-copy test top links from the kit's views and the     passed, 1,003 pins
                         block's views alone, and times every pin of both copies at   of each copy
                         SS and FF
======================== ============================================================ ====================

The r8 figures come from ``make handoff`` on r8's ECO database. Its abstract,
models and functional constraints files were equal, byte for byte, to those
that r8 built and to the ones in ``views/``. The largest model differences that stayed within the
tolerance were the early clock-to-output of ``tri_valid`` at SS, 3.9 ps below
flat timing (0.9%), and the setup of ``axi_awready`` at FF, 2.2 ps below
(1.4%). ``make handoff-damaged`` runs the checks on damaged views and fails
unless each damage is caught. It was not run on r8's views.

Test top
~~~~~~~~

``tests/top/vpc_pair.v`` holds two copies of the block, with a register of the
top on every port of both, on the clock of the pin's arcs in the SS model.
``make views`` writes it again from the released abstract and SS model, and
``make handoff-top`` links it from the kit's technology and cell views and the
block's abstract and model alone, and times it at SS and FF. The top's
registers are on an ideal clock, so the slack that it prints shows the
insertion that the GPU top's tree must make up, and is not judged (r8):

====== ================== =================
Corner Worst setup slack  Worst hold slack
====== ================== =================
SS     -225.1 ps          -209.8 ps
FF     +332.0 ps          -129.5 ps
====== ================== =================

.. |constraints| replace:: ``vpc_top.func_SS.sdc``, ``vpc_top.func_FF.sdc``, ``vpc_top.shift_SS.sdc``, ``vpc_top.shift_FF.sdc``
