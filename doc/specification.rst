Sablefish-VPC specification
===========================

Sablefish-VPC is the position prepass of one geometry pipe of a mobile binning
GPU. It quantizes post-viewport vertex positions, culls triangles against
them, sends the survivors to the tiler with their tile range, and writes two
streams to memory for the render pass: the positions, delta-compressed in
blocks of 16 vertices, and the index records of the surviving triangles. It
also carries the shader cluster's attribute return bus across the block. The
GPU top carries two copies, one per geometry pipe.

The block is one flat ASAP7 hard macro, ``vpc_top``, hardened as a single
level with no partitions, so sign-off times it whole and no timing across a
hierarchy arises. The ports, formats and
every rule that you can observe are specified in the interface page
(``doc/interface.rst``). This page describes how the block is built, and
derives its main sizes and margins.

Targets
-------

============================== ===============================================
Item                           Target
============================== ===============================================
Compute clock ``clk``          1.066 GHz (0.938 ns)
Fabric clock ``aclk``          800 MHz (1.25 ns), asynchronous to ``clk``
Scan shift                     100 MHz on both clocks
Corners                        SS 0.63 V 100 C with 5% OCV; hold also at FF
Uncertainty                    3% of the period for setup, 8 ps for hold
Vertex and index inputs        420 ps input delay
Triangle outputs               375 ps output delay
Pass-through                   470 ps input and output delay
AXI port                       500 ps each way on ``aclk``
Outline                        rectangle of 1.6:1, long east to west
Starting utilization           48%, SRAMs included
Signal layers                  M1 to M7; M8 and M9 carry power only
SLVT share                     at most 25% of the cells
Static IR drop                 3% of the supply on each rail
Throughput                     one vertex and one triangle per ``clk`` cycle,
                               with batches of 5 to ``VRF_DEPTH``/2 vertices
============================== ===============================================

The ready and status outputs of the stream ports carry the 375 ps output
budget of the triangle port, and ``tri_ready`` the 420 ps input budget, so
that every stream port is timed in both directions.

1.2 GHz grade
-------------

A second speed grade of the block runs ``clk`` at 1.2 GHz. It is built from
the same RTL on the same die, and keeps the pins, pin shapes, pin order and
M9 supply pins of release 1.1, so its abstract is the same and the floorplan
of the GPU top serves either grade. Only the targets tied to the ``clk``
period differ from the ones above.

The port budgets on ``clk`` keep their share of the period. The 420, 375 and
470 ps of the 1.066 GHz grade are 44.8%, 40.0% and 50.1% of 0.938 ns, which
give 373, 333 and 417 ps at 0.833 ns. The sign-off limits of the grade hold
the shares. A share counts of the period of the clock that times the port, so
``aresetn`` and the scan ports of the ``aclk`` chains, which the functional
constraints time on ``aclk``, take 560 ps in and 500 ps out.

============================== ===============================================
Item                           Target
============================== ===============================================
Compute clock ``clk``          1.2 GHz (0.833 ns)
Fabric clock ``aclk``          800 MHz (1.25 ns), asynchronous to ``clk``
Scan shift                     100 MHz on both clocks
Corners                        SS 0.63 V 100 C with 5% OCV; hold also at FF
Uncertainty                    3% of the period for setup (25 ps on ``clk``),
                               8 ps for hold
Vertex and index inputs        373 ps input delay (44.8%)
Triangle and status outputs    333 ps output delay (40.0%)
Pass-through                   417 ps input and output delay (50.1%)
AXI port                       500 ps each way on ``aclk``
Scan shift ports               2.5 ns input and output delay
Crossings and reset inputs     bounded to 0.833 ns
Outline                        the die of release 1.1, 212.544 x 132.840 um
Pins and abstract              as in release 1.1, supply pins on M9
Placed cells                   at most 96,000
Signal layers                  M1 to M7; M8 and M9 carry power only
SLVT share                     at most 25% of the cells
Static IR drop                 3% of the supply on each rail, 2.0% as a goal
Throughput                     one vertex and one triangle per ``clk`` cycle,
                               with batches of 5 to ``VRF_DEPTH``/2 vertices
============================== ===============================================

The 2.0% goal is the block's share of the drop, which leaves 1.0% to the GPU
top, as the Power section of the integration notes derives.

Units
-----

================== ============================================== =============
Instance           Function                                       Clock
================== ============================================== =============
``u_vtx_in``       port register, packet decode, vertex           ``clk``
                   numbering, FLUSH ordering, descriptor
                   reservation
``u_quant``        three FP32 lanes to fixed point, V1 and V2     ``clk``
``u_vrf``          vertex register file, one write and four read  ``clk``
                   ports
``u_batch``        ring pointers, batch descriptors, entry        ``clk``
                   reclaim, free-entry count
``u_idx_in``       skid buffer, look-ahead ready, presence and    ``clk``
                   range check, physical address
``u_cull``         operand registers, differences, multipliers,   ``clk``
                   area, bounding box, scissor, tiles, depth
``u_tri_out``      tiler port stage, index record address         ``clk``
``u_pt``           two 257-bit register stages of the             ``clk``
                   pass-through
``u_stream``       compressor, position and index buffers,        both
                   drain, crossing and AXI write manager
================== ============================================== =============

Vertex path
-----------

A vertex is taken into the port register (V0), quantized in V1 and V2, and
written into the file at the end of V2. The vertex port has no skid register:
every resource that a beat needs (a file entry, a batch descriptor, a
descriptor queue entry) is reserved when the beat is taken, so a vertex never
waits at V0 and is written exactly two cycles after it is taken. Only a FLUSH
waits at V0. Its file entry and its vertex number
are assigned at V0, and ``vtx_last`` travels with it, so a batch's vertex
count and complete flag change only at the write. The free-entry count that
gates ``vtx_ready`` subtracts every entry already allocated to a beat in V0 to
V2.

The quantizer splits each lane into an unpack and scale stage (V1) and a
round and clamp stage (V2). For z the exact product ``m * (2^24 - 1)`` is
formed as ``(m << 24) - m``, so rounding to nearest even sees every bit.

Configuration packets decode at V0. SCISSOR and RASTER update the state that
the next batch copies into its descriptor. POS_BASE and FLUSH travel to V2 and
reach the compressor in order with the vertex writes. IDX_BASE sets the index
stream state that the next batch copies. A FLUSH is held at V0 until every
earlier triangle has left the cull pipeline, and ``vtx_ready`` stays low until
the FLUSH has completed.

Register file and batches
-------------------------

The file is a ring of ``VRF_DEPTH`` entries of 72 bits. Each entry's write is
clock-gated by its own gate. Four read ports each select a whole entry: three
feed the cull operand registers and one feeds the packer.

Each open batch has a descriptor that holds its ring base, its vertex count,
its complete flag, its SCISSOR and RASTER state, the vertex number of its
first vertex, and its index stream state. The physical entry of an index is
``(base + index) mod VRF_DEPTH``, computed at T1 ahead of the address
registers. A batch retires when the operands of its last triangle are
registered at T2. An entry is reclaimed when its batch has retired and the
packer has read it. The descriptor itself is freed only when the batch's last
triangle has reached T8, so the SCISSOR and RASTER state that T4 and T7 read
stays unchanged while any triangle of the batch is in the pipeline.

A batch that reaches ``VRF_DEPTH`` vertices without ``vtx_last`` is closed at
that count. Its further vertices are taken and dropped whether the ring has
room or not, so that an upstream that sends every vertex before the batch's
triangles cannot hang the two ports.

Sizing. One entry costs about 360 cells (72 flops and their share of four
read selects). ``VRF_DEPTH`` may be set from 24 to 40. Full rate needs at
most ``VRF_DEPTH``/2 vertices a batch, so that one batch fills while the
previous one is culled and packed, and at least 5. Each of the four batch
descriptors is held from the batch's first vertex until its last triangle
reaches T8, about n + 11 cycles for n vertices and n triangles, so batches of
1 to 4 vertices run at 0.33 to 1.0 of full rate (interface page, Batches).

Cull pipeline
-------------

============ ================================================================
Stage        Work
============ ================================================================
T0           indices registered at the port
T1           presence and range check, physical address registered
T2           file read, operands registered
T3           25-bit edge differences, bounding box, z minimum and maximum;
             each end of the box against the center of its pixel
T4           radix-4 Booth partial products of the two 25 x 25 signed
             products, reduced to three rows each; scissor compare and tile
             clamp; the pixel-center test of the box
T5           last carry-save level of both products; the pixel-center
             result joins the scissor miss
T6           51-bit signed area, its sign and zero
T7           cull decision, tile range clamped to the scissor, record address
T8           tiler record registered at the port, index record to the stream
============ ================================================================

``idx_ready`` is registered from a prediction of the next cycle's presence
check, so a triangle is taken only when it can leave T0 in the next cycle or
when the pipeline is stalled; a triangle never waits at T0 behind one that
waits for a later vertex. A record reaches the tiler eight cycles after its
indices are registered when they are taken one or more edges after the last
vertex that they name. Indices taken at the same edge as that vertex or
earlier find it in V2 or before, wait one cycle at T0, and arrive in nine. ``tri_ready`` is
registered at the port stage, and back-pressure holds every stage through its
clock-gated stall enable.

File read budget. At SS the period less 28.1 ps of setup uncertainty leaves
910 ps. The 5% derate takes about 45 ps, and the scan flop's clock-to-output
and setup about 140 ps, so the address fanout, the decode, the 32-way select
and the wire have about 720 ps, or 12 to 14 complex gates at SS. The address
registers are replicated so that no copy drives more than a quarter of the
file, and the file region is kept to about 50 x 50 um so that the longest
select wire stays under 100 um.

Compressor and position stream
------------------------------

The width scan watches the write port. For each component it keeps the widest
signed delta against the first vertex of the open block. When a block closes
(its 16th vertex is written, or a POS_BASE or FLUSH arrives with the block
not empty), its descriptor of first entry, count, three widths and slot
address enters a queue of four. The packer reads the block back through the
fourth read port, one vertex a cycle, while the next block is written, and
writes the packed words into the position bank, one word a cycle.

A queue entry is written in two parts: the block's first entry, count and
slot when it closes, and its widths three cycles later, when the last delta
has passed the width scan. Packing starts two cycles after the close, and the
packer releases each file entry in the cycle that it reads it.

The queue cannot overflow. ``vtx_ready`` is held low unless the queue's free
entries exceed the number of beats already taken (in the skid buffer and in V0
to V2) that will close a block. A block closes only at a vertex numbered 15
modulo 16 or at a POS_BASE or FLUSH with a non-empty block, so the
reservation is known when a beat is taken.

Memories
--------

============== ================================ ===========================
Bank pair      SRAMs                            Size of a bank
============== ================================ ===========================
position A, B  two ``fakeram_256x128`` each     512 words of 128 bits
index A, B     one ``fakeram_256x64`` each      256 records of 64 bits
============== ================================ ===========================

One bank of each pair fills while the other drains. A bank is closed when it
is full, when the next block's slot or the next record's address does not
follow the previous one (a POS_BASE or IDX_BASE), and at FLUSH. One bank
therefore holds one stream, and the drain takes the base address and the
first block or record of each bank from the bank's own descriptor. A bank is
released to the fill side only when every burst from it has been
acknowledged. The SRAM views are typical only, so the SRAM timing is an
estimate and carries a 10% derate.

Drain, crossing and AXI
-----------------------

The drain walks a closed bank. For a position bank it reads each block's
header to learn its length and sends one burst per block. For an index bank
it sends bursts of at most 8 beats. Every burst is split at a 4 KB boundary.
The drain pushes a burst's data words into the data FIFO and then its command
into the command FIFO, so the fabric side never starts a burst whose data are
missing.

The crossing holds three register-based FIFOs with Gray-coded pointers and
two-stage synchronizers: data (16 entries), commands (4 entries) and, back to
``clk``, the Gray-coded count of completed bursts with the sticky error flag.
The AXI manager issues at most 16 outstanding bursts.

Throughput. Let P be the compressed position bits per vertex and s the share
of triangles that survive. The drain reads one word or one record a cycle, so
it keeps up while ``P/128 + s < 1``. The AXI port moves 128 bits at 800 MHz,
96 bits a compute cycle, so the W channel keeps up while
``(P + 64 s)/96`` stays below its efficiency. With 10-beat position bursts
and 8-beat index bursts, and a subordinate that is always ready and answers 2
to 8 ``aclk`` cycles after the last beat, W beats fill 0.82 to 0.84 of the
``aclk`` cycles while the W channel sets the rate. Shorter bursts give less:
6-word blocks with half the triangles surviving (drain 0.875, W channel 0.83
by the formula) back-pressure the ports to 0.85 to 1.0 of full rate. The
sustained workload (P = 40, s = 0.5) needs 0.81 of the drain and 0.75 of the
W channel. Ten-word blocks without culling need 1.6 and 1.5, and the ports
then back-pressure.

Clocks and resets
-----------------

``clk`` and ``aclk`` are asynchronous. Each reset input is synchronized in its
own domain (``u_rst_clk``, ``u_rst_aclk``), and the compute reset a second
time for the pass-through beside its east stage (``u_pt.u_reset``). Every
register has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. The outputs that must be 0 from the edge at which a reset
takes effect (the ready outputs, ``tri_valid``, ``pt_out_valid`` and every
AXI output) are gated with the synchronized reset, since their registers take
it one edge later. ``pt_out_valid`` has 470 ps of output budget and its pin
is at the east edge, 200 um from the compute ports that the block's own
synchronizer serves, hence the second synchronizer.

Every clock-gate enable is forced on while its domain's reset is asserted, so
that a stalled stage takes its synchronous reset. The clock gates are the
kit's integrated gate behind ``vpc_clock_gate``, with ``scan_en`` as test
enable: one per file entry's write, one per pipeline stage's stall and one per
pass-through stage.

A compute reset alone returns every ``clk`` register to its reset state and
empties both streams. A fabric reset alone leaves the compute side running.
The crossing is cleared on both sides under a two-way handshake, never from
one side alone. A reset on either side puts that side's handshake state into
a stop state. The compute side then raises a request, the fabric side
finishes the bursts whose addresses it has issued, clears its read pointers
and acknowledges, and the compute side clears its write pointers and waits
for the acknowledge to fall before its drain runs again. The fabric side
starts no burst until it has acknowledged a fresh request. The ports do not
wait for the handshake: the drain does. The interface page gives the
behaviour at the ports.

Clock tree. The ``clk`` tree is planned for about 300 ps of insertion at SS.
Port budgets count from the mean clock arrival at the port registers, so
insertion does not consume them, and the port registers are held within 5% of
the period (47 ps) of that mean. The hand-off Liberty carries the insertion.

The insertion at SS, taken as the mean arrival at the registers, may differ
from the plan by 94 ps either way. The GPU top balances its own tree against
the insertion in the Liberty, so a path between a register of the top and a
port register carries the 5% derate on two clock legs of about the insertion
each, 10% of the insertion in all (30 ps at 300 ps). Keeping the extra derate
of a longer tree within 1% of the period (9.4 ps) gives the 94 ps. The same
bound below the plan keeps the top's tree, which is planned for 300 ps, within
that amount of its plan.

The ``aclk`` tree has no planned insertion, and its port registers are held
within 5% of its period (62.5 ps) of its mean. The skew over all registers of
one clock may be at most twice the port band of that clock, 94 ps on ``clk``
and 125 ps on ``aclk``. Timing already uses the propagated clocks, so this limit protects no
path. It keeps the tree balanced enough that the one insertion figure in the
Liberty describes every register. The SRAM clock pins are reported apart and
are not part of the skew.

SRAM clocks. The SRAM views ask 50 ps of hold at every input, and with the
8 ps uncertainty a write datum must reach its SRAM 58 ps after the SRAM's
clock. From a register clocked at the mean it arrives 40 to 60 ps after the
mean at FF, so an SRAM clocked at the mean needs padding on nearly every
input. The 1.2 GHz grade therefore clocks its SRAMs early, in a window of 25
to 75 ps before the registers' mean at SS (about 10 to 40 ps at FF). Each
SRAM has a buffer of its own at its clock pin, hung on the tree net that
brings it nearest 40 ps early, and the steps between tree levels, about 60
ps, set the width of the window. The early clock costs setup into the SRAM
inputs, which keep more than 150 ps at SS, and gives it to the read paths
from the SRAMs. The 1.066 GHz grade keeps release 1.0's SRAM clocks, which
hang beside the nearest leaf buffer and arrive near the mean. The compact
derivative clocks its SRAMs earlier still (see Compact derivative).

Scan
----

Scan uses 16 chains, about 14 on ``clk`` and 2 on ``aclk``, that never mix
clocks. Flops are swapped for scan flops after the floorplan and the chains
are stitched by location after global placement. Once the clock trees are
built, each clock's tree is walked depth first and the walk is cut into that
clock's chains again, so that chain neighbours share a leaf buffer wherever
they can and scan shift needs almost no hold buffers. No chain ends on a
synchronizer's first stage. In the RTL the scan ports exist and ``scan_out``
is tied low.

Floorplan
---------

Data flow west to east and north to south, and the floorplan follows it.

- North-west: vertex input, quantizer and width scan, under the vertex pins.
- Centre: the file region, with the cull operand registers abutting its south
  side and the packer on its east side.
- Centre-south: the cull datapath, down to the triangle pins.
- East: the four position SRAMs in columns, top-aligned, and the two index
  SRAMs below them. Pins face the logic they serve (R0 or MY), with channels
  of about 8 um on the pin side.
- East strip: drain, crossing, AXI manager and the second pass-through stage,
  by the AXI pins.

Outline. The SRAMs take 7,022 um2 (four of 16.72 x 84 um and two of
16.72 x 42 um). With about 6,800 um2 of cells at a starting utilization of
48% the core is about 28,800 um2, which at 1.6:1 is about 216 x 135 um. The
flow computes the outline from the synthesized area.

The pass-through enters on the west edge and leaves on the east edge on M6,
with its first stage in a column near the west edge and its second near the
east edge, so that its 257 wires stay off the M4 and M5 tracks that the file
and the multipliers need.

Power and layers
----------------

Signal routing uses M1 to M7. The grid uses M1 and M2 rails, M5, M6 and M7
straps, and M8 and M9 straps that carry power only, with the block's supply
pins on M9. Each SRAM's M4 supply stripes are joined by M5 straps of a macro
grid, and M5 straps beside each SRAM feed the rail ends there from both sides
(runs/g1.rst). The SRAMs add 3.5 mW each for the 256x128 and 2 mW each for the 256x64.
Static IR drop is at most 3% of the supply on each rail. The block is one
level, so the limit is not shared with a level below it, but the GPU top's own
drop adds to it.

Flops and clock buffers are RVT. Logic is RVT and LVT. SLVT may come only from
slack-driven swaps and must stay under 25% of the cells. Neither grade uses it
from release 1.3 on. Hold repair in the 1.2 GHz grade may also use the kit's
delay cells HB1xp67 to HB4xp67 in RVT and LVT, which pad 13 to 37 ps at FF
each where a BUFx2 pads 11 to 15.

Compact derivative
------------------

The compact derivative is a second 1.066 GHz layout of the block for a GPU
with a smaller slot for each geometry pipe. It has the function of release 1.4
(the small-triangle cull included), the same ports on the same edges, and the
targets of the 1.066 GHz grade, but starts at 60% utilization in an outline of
the same 1.6:1 shape. It is a full layout of its own, built with
``make DERIVATIVE=compact`` from the patched sources that the small-triangle
cull writes under the build folder. Its sign-off limits hold the die to at
most 23,000 um2 and the drop to at most 2.0% a rail.

.. image:: images/vpc_top_compact_routed.png
   :alt: Routed layout of the compact derivative in release 1.6

The picture shows release 1.6's routed layout (run n5, ``make picture
DERIVATIVE=compact PICTURE_STAGE=eco``): the file fence on the west, the four
position SRAMs in columns with the index pair in the fifth by the east strip,
and the drain, crossing and AXI manager in the rows under the SRAMs.

Outline. Synthesis gives 6,168 um2 of cells, flops counted at the size of
their scan twins, and the SRAMs take 7,022 um2, so 60% asks for a core of
21,984 um2. The flow rounds the core up to whole rows and sites, in steps of
about 0.28 points of utilization, and asks for 60.25% so that the rounding
lands at 60% or more with this netlist. The core is 187.920 x 116.640 um
(21,919 um2) in a die of 190.080 x 118.800 um (22,582 um2), and starts at
60.18%. A netlist 0.7% smaller would round to 59.97%, which the floorplan check
fails, and the setting would then be raised.

SRAM arrangement. The released floorplan stacks each index SRAM under a
position SRAM, 84 + 42 um with 4.32 um between them for the halos and a rail,
130.32 um in all. The compact core is 116.64 um high, so that stack no longer
fits. The two index SRAMs are stacked in a column of their own instead, 88.32
um high, and the six SRAMs stand in five columns, all top-aligned and R0 with
their pins facing west into a channel of 8 um:

- The four position SRAMs take the four columns nearest the logic, because the
  packer writes 128-bit words to them, twice the width of an index record.
- The index pair takes the fifth column, next to the east strip, nearest the
  drain.
- The read data pins of a position SRAM lie between 0 and 37 um above its foot
  (33.7 to 70.3 um on the die), just over the drain's strip. Its write data lie
  from 39 to 76 um above the foot and its address and enables at the top,
  where the packer's wires arrive over the SRAMs on M6.
- In the index column the lower SRAM's read data lie at 29.4 to 47.6 um and the
  upper one's at 75.7 to 93.9 um, so the upper SRAM's 64 read wires run 46 to
  65 um down the shared channel, past the lower SRAM's write data (48.5 to
  66.6 um). The channel's 160 M5 tracks carry them.

Under the SRAMs a strip of rows 32 um high (28 um under the index column)
holds the drain, the crossing and the AXI manager, 1,895 um2 of cells, next to
the AXI pins. These sit at the south end of the east edge, two M4 tracks
(0.096 um) apart, so that their 203 pins, the clock and reset included, span
19.4 um inside that strip. East of the SRAMs a strip of 5.6 um holds only the column of the second pass-through
stage. The logic west of the SRAM channels is 57 um wide and holds the vertex
path, the file, the cull datapath and the compressor.

Pass-through columns. The first stage's column by the west edge also holds the
hold buffers of the bus inputs, about three BUFx2 a bit. The first layout
(run m1) filled a column of 2.16 um to 99% with them and left its ECO no room,
so the derivative sizes that column for the registers and three buffers a bit
at 60%: 3.08 um. The second stage's column stays 2.16 um.

File region. The file's flops and read selects, 1,510 um2, sit in a square
fence of 49.68 um, sized at 65% as in the released floorplan, from (7.40,
36.72) to (57.08, 86.40) um. The logic is too narrow to centre it, so it keeps
2.16 um from the west pass-through column, room for that column's leaf clock
buffers (run m2), and comes within 1.0 um of the first channel's soft keep-out.
The cull operand registers fill a 2.7 um strip abutting its south side. The
floorplan check holds each side to 49.7 um within 5%, the starting
utilization to 60% to 61%, and the fence's centre to the middle third of the
logic and of the height.

Routing budget. The pass-through pins stand four M6 tracks (0.256 um) apart
from 18.4 um to 84.0 um, so its 257 wires take a quarter of the 1,024 M6 tracks
of that band (a fifth in the released die). The grid's M6 straps take another
8%. The file's three cull operands, 216 bits, leave its south side for the
operand strip on vertical tracks. Over the fence's 49.68 um, M5 has 1,035
tracks and M7 776, less 4% and 7% for the straps, so the operands take 22% of
M5 alone. The compressor's 72 bits leave east on M4 and M6, and on M6 they
share the band with about 180 pass-through wires over the fence, about 250 of
the 680 free M6 tracks there.

Grid. The derivative has the function and activity of release 1.4 (57.0 mW at
TT, of which the SRAMs' 18 mW do not change with the die). Its logic has 27%
less area, 15,560 um2 outside the SRAMs against 21,212, so the logic's current
density is 36% higher. The released grid with the straps beside the SRAMs
dropped 1.606% on VDD (release 1.4), so the same grid would drop about 2.2%,
over the goal. The derivative therefore draws every strap at 0.8 of the
released pitch (``GRID_PITCH``): M5 and M6 every 8.64 um, M7, M8 and M9 every
17.28 um. The rails' share of the drop falls with the square of the pitch and
the straps' share with the pitch, which gives 1.4% to 1.75%. The grid stage
also draws the straps beside the SRAMs, as in the 1.2 GHz grade.

SRAM clocks and hold. From release 1.6 the derivative clocks its SRAMs about
90 ps before the registers' mean at SS (``SRAM_CLOCK_OFFSET``), in a window of
94 to 145 ps once routed in run n5 (42 to 73 ps at FF), so that write data launched
near the mean meet the SRAM views' 50 ps of hold without padding. The hold
need is the same at any period, and at 1.066 GHz the SRAM inputs have the
room to pay for it: with the SRAMs clocked after the mean their worst setup
slack was 186 ps at SS (run m3), and in run n5 it is 150 ps (``u_ram2``,
``addr_in``), while the read paths keep 477 ps or more. The grade's 40 ps target (run n1)
left four SRAMs only 24 to 38 ps early, because the tree levels lie 50 to 60
ps apart, and they kept 337 hold buffers. Each SRAM's clock buffer stands
beside the driver of the tree net that it hangs on (``SRAM_CLOCK_BUFFER`` =
tap) and drives the wire to the SRAM itself. Buffers at the SRAM pins, as in
the 1.2 GHz grade, put up to 87 um of wire on a tree net one level above the
leaves and made every register below it 25 ps late (run n2). Hold repair may
also use the kit's delay cells HB1xp67 to HB4xp67, as in the grade.

Hold repair pads on placement and global-route estimates, which read the
padded ends 20 ps or more worse than the extracted routes on most of them
(runs h3 and h4). The derivative's ECO stage therefore takes out each hold
buffer whose paths keep 5 ps over the stage's 3 ps margin in every scene
without it, where the net that drives it keeps 30 ps of setup over the worst
(``flow/trim_hold_buffers.tcl``), before it pads and repairs what misses.

These settings differ from the 1.066 GHz grade's because the grade's layouts
are released and must rebuild byte for byte, while the derivative is a
layout of its own. They change no port, pin or outline.

AXI outputs. The registers that drive the AXI outputs, and the inverters and
buffers between each register and its pin, are moved to the rows of their
pins after global placement, west of the second pass-through column, and
detailed placement makes room. Left to the placer under the SRAMs they sat up
to 80 um west of their pins, towards the crossing that feeds them, with up to
148 ps more clock-to-output (run h4). A fence instead changed the whole
placement and cost about 45 ps of setup in the compressor (runs n2 and n3).
The move walks back at most three cells from each pin, so in run n5 it moved
195 registers and 230 other cells and missed ``axi_awvalid``, whose register
stands four cells back and stays 72 um from its pin (466.9 ps of
clock-to-output at SS, within the 500 ps budget). The crossing's storage now
drives the moved registers over the longer wire, on paths from ``clk`` to
``aclk`` that the constraints bound at 938 ps; the worst keeps 250 ps.

Pins. The vertex and index pins are north over the logic, the triangle and
status pins south under the file, the pass-through west and east on M6 and the
AXI pins east on M4, in the released order along each edge. Their positions
are the derivative's own, written to ``views/compact/vpc_top.pins`` for the
GPU top.
