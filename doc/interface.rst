Sablefish-VPC interface
=======================

``vpc_top`` takes post-viewport vertex positions and triangle indices from the
geometry pipe, sends the surviving triangles to the tiler, and writes two
streams to memory through an AXI4 write manager: the compressed positions and
the index records of the surviving triangles. It also carries the shader
cluster's attribute return bus across the block. This page specifies what you
see at the ports, fully enough to build a testbench from it. Every rule that a
test needs is stated here once.

All bit fields are given as ``[msb:lsb]``. Every number in memory is
little-endian.

Clocks and resets
-----------------

=========== ====== ============================================================
Port        Dir    Description
=========== ====== ============================================================
``clk``     in     Compute clock, 1.066 GHz (0.938 ns)
``rst_n``   in     Compute reset, active low, asynchronous to ``clk``
``aclk``    in     Fabric clock, 800 MHz (1.25 ns), asynchronous to ``clk``
``aresetn`` in     Fabric reset, active low, asynchronous to ``aclk``
=========== ====== ============================================================

Each reset input is synchronized inside the block by two registers of its own
clock, so a reset takes effect on the second rising edge after it is asserted
and ends on the second rising edge after it is released. Hold a reset for at
least four cycles of its clock. Every register of the block has a synchronous
reset or none.

Ports
-----

Vertex port (north edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ==== =====================================================
Port                Dir  Description
=================== ==== =====================================================
``vtx_valid``       in   A beat is offered
``vtx_ready``       out  The block takes the beat at this edge
``vtx_cfg``         in   1: configuration packet, 0: vertex
``vtx_last``        in   The vertex ends its batch (ignored on a packet)
``vtx_data[95:0]``  in   Vertex: ``z[95:64]``, ``y[63:32]``, ``x[31:0]``,
                         each IEEE 754 single precision. Packet: see below
=================== ==== =====================================================

Index port (north edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ==== =====================================================
Port                Dir  Description
=================== ==== =====================================================
``idx_valid``       in   A triangle is offered
``idx_ready``       out  The block takes the triangle at this edge
``idx_last``        in   The triangle ends its batch
``idx_data[17:0]``  in   Batch-local indices: ``i2[17:12]``, ``i1[11:6]``,
                         ``i0[5:0]``
=================== ==== =====================================================

Triangle port (south edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ==== ====================================================
Port                 Dir  Description
==================== ==== ====================================================
``tri_valid``        out  A surviving triangle is offered to the tiler
``tri_ready``        in   The tiler takes it at this edge
``tri_data[124:0]``  out  Tiler record, see `Tiler record`_
==================== ==== ====================================================

Pass-through (west edge in, east edge out, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ==== ==================================================
Port                   Dir  Description
====================== ==== ==================================================
``pt_in_valid``        in   Attribute return beat from the shader cluster
``pt_in_data[255:0]``  in   Attribute data
``pt_out_valid``       out  ``pt_in_valid`` two ``clk`` cycles later
``pt_out_data[255:0]`` out  ``pt_in_data`` of a valid beat two cycles later
====================== ==== ==================================================

AXI4 write manager (east edge, ``aclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ==== =================================================
Port                    Dir  Description
======================= ==== =================================================
``axi_awvalid``         out  Write address valid
``axi_awready``         in   Write address ready
``axi_awaddr[39:0]``    out  Byte address of the first beat, 16-byte aligned
``axi_awlen[7:0]``      out  Beats less one (0 to 9)
``axi_wvalid``          out  Write data valid
``axi_wready``          in   Write data ready
``axi_wdata[127:0]``    out  Write data
``axi_wstrb[15:0]``     out  Byte strobes
``axi_wlast``           out  Last beat of the burst
``axi_bvalid``          in   Write response valid
``axi_bready``          out  Write response ready
``axi_bresp[1:0]``      in   Write response
======================= ==== =================================================

The block issues only INCR bursts of 16-byte beats with one ID. The GPU top
ties the fabric's AWSIZE to 4, AWBURST to INCR, AWID and BID to 0, and the
remaining AW attributes to their defaults; these are not pins of the macro.

Status (south edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ==== ==================================================
Port                  Dir  Description
===================== ==== ==================================================
``stat_idle``         out  Nothing is in flight, see `Status`_
``stat_flush_done``   out  One-cycle pulse when a FLUSH has completed
``stat_error[3:0]``   out  Sticky error flags, see `Status`_
===================== ==== ==================================================

Scan (south edge)
~~~~~~~~~~~~~~~~~

===================== ==== ==================================================
Port                  Dir  Description
===================== ==== ==================================================
``scan_en``           in   Shift enable; 0 in functional operation
``scan_in[15:0]``     in   Chain inputs
``scan_out[15:0]``    out  Chain outputs
===================== ==== ==================================================

Hold ``scan_en`` low in functional operation. In the RTL the chains are not yet
stitched and ``scan_out`` reads 0.

Handshakes
----------

Every port with ``valid`` and ``ready`` follows the AXI rule: a transfer takes
place at a rising edge where both are 1. The block never lowers an output
``valid`` before its transfer, and never changes the data under it. The block's
``ready`` outputs do not depend on the ``valid`` in the same cycle. The
block's ``ready`` outputs are 0 while the logic behind them is in reset.

Vertex stream
-------------

Batches
~~~~~~~

A batch is a run of vertex beats up to and including the one with
``vtx_last`` = 1, together with the run of index beats up to and including the
one with ``idx_last`` = 1. The n-th vertex batch pairs with the n-th index
batch. Within a batch the vertices are numbered from 0, and these batch-local
numbers are the indices on the index port.

A batch holds at most ``VRF_DEPTH`` vertices (32 in this build). Sustained
full rate needs at most ``VRF_DEPTH``/2 vertices a batch, and at least 5. The
four batch descriptors are each held from the batch's first vertex until its
last triangle reaches T8, about n + 11 cycles, so batches of n vertices and n
triangles run at these shares of full rate, at ``VRF_DEPTH`` 32 and 40:

=========== ==============
n           Share
=========== ==============
1           0.333
2           0.615
3           0.75 to 0.857
4           0.941 to 1.0
5 or more   1.0
=========== ==============

A batch needs at
least one vertex and one triangle. A batch without a real triangle is closed
by a degenerate one, such as (0, 0, 0), which is culled as zero-area.

The two ports are independent. The indices of a batch may arrive before, with
or after its vertices. The file holds the vertices of every batch whose
triangles have not yet passed, so an upstream must never hold a batch's
triangles back until later batches' vertices are taken: once those batches
exceed ``VRF_DEPTH`` vertices, both ports wait for ever. A triangle waits at the port, with ``idx_ready`` low,
until every vertex that it names has been written, or until its batch is
complete. A vertex is written two cycles after it is taken.

Vertex numbers
~~~~~~~~~~~~~~

Every vertex has a number in its position stream. POS_BASE starts a stream at
number 0, and each vertex takes the next number. After a FLUSH the next vertex
takes the next multiple of 16, so that it starts a block of its own. Numbers
are 20 bits wide in the index records, so a stream holds numbers 0 to
2^20 - 1, counting those skipped by FLUSH. A vertex whose number would be
2^20 or more is still stored, but any triangle that names it is culled and
sets ``stat_error[3]``. Start a new stream with POS_BASE before that point.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A beat with ``vtx_cfg`` = 1 is a packet. Its opcode is ``vtx_data[95:92]``.
Unused bits are ignored.

======== ========== ===========================================================
Opcode   Name       Fields
======== ========== ===========================================================
1        SCISSOR    ``xmin[15:0]``, ``ymin[31:16]``, ``xmax[47:32]``,
                    ``ymax[63:48]``, unsigned pixels, maxima exclusive
2        RASTER     ``mode[1:0]``: 0 cull none, 1 cull front, 2 cull back,
                    3 cull both. ``ccw[2]``: 1 if counter-clockwise is front.
                    ``small[3]``: 1 culls triangles whose bounding box
                    holds no pixel center (release 1.4, see `Cull rules`_)
3        POS_BASE   ``base[39:0]``: byte address of the position stream,
                    bits 3:0 ignored (taken as 0)
4        IDX_BASE   ``base[39:0]``: byte address of the index stream,
                    bits 2:0 ignored (taken as 0)
5        FLUSH      none
others   (none)     ignored, and ``stat_error[3]`` is set
======== ========== ===========================================================

SCISSOR and RASTER apply to every batch whose first vertex is taken after the
packet. They may arrive inside a batch, and the batch keeps its old state.

POS_BASE, IDX_BASE and FLUSH are legal only between batches, that is after a
vertex with ``vtx_last`` and before the next vertex. IDX_BASE applies to the
triangles of every batch that starts after it, so triangles of earlier batches
keep the old stream even if they arrive later.

FLUSH closes the open position block and the open index bank, waits until
every triangle of the earlier batches has left the cull pipeline, drains both
streams to memory, waits for every write response, and then pulses
``stat_flush_done`` for one cycle. ``vtx_ready`` stays low from the cycle after
the FLUSH is taken until that pulse. A FLUSH keeps both stream bases. The next
vertex number rounds up to a multiple of 16. The next survivor of the index
stream takes the next record address.

After reset, the scissor is (0, 0, 32768, 32768), the cull mode is none with
counter-clockwise front, ``small`` is 0, and both bases are 0.

Quantizer
---------

Each vertex is converted to three 24-bit values, held in the file and in the
position stream as a 72-bit vertex ``{z[71:48], y[47:24], x[23:0]}``.

x and y become two's complement with 8 fraction bits: ``q = round(v * 256)``,
clamped to [-2^23, 2^23 - 1]. z becomes unsigned normalized:
``q = round(v * (2^24 - 1))``, clamped to [0, 2^24 - 1]. Rounding is to the
nearest value, with ties to even, and is done on the exact product. The
special inputs are:

====================================== =========================== ===========
Input                                  x, y                        z
====================================== =========================== ===========
NaN (either sign)                      0                           0
+Inf                                   2^23 - 1                    2^24 - 1
-Inf                                   -2^23                       0
+0, -0, and every denormal             0                           0
====================================== =========================== ===========

The range that the clamp leaves, -32768 to just under 32768 pixels, is the
guard band.

Cull rules
----------

For a triangle with vertices ``(x0, y0)``, ``(x1, y1)``, ``(x2, y2)`` as
quantized, in the order of its indices ``i0``, ``i1``, ``i2``, the signed area
is ``A = (x1 - x0)(y2 - y0) - (x2 - x0)(y1 - y0)``, computed exactly (51
bits). A triangle is culled when any of these holds:

#. an index error: an index at or above the vertex count of its batch, once
   the batch is complete (sets ``stat_error[0]``);
#. a vertex number of 2^20 or more (sets ``stat_error[3]``);
#. ``A`` = 0;
#. its facing is culled: it is front-facing if ``A`` > 0 and ``ccw`` = 1, or
   ``A`` < 0 and ``ccw`` = 0, and back-facing otherwise; mode 1 culls front,
   mode 2 back, mode 3 both;
#. its bounding box misses the scissor: with ``X0 = 256 * xmin``,
   ``X1 = 256 * xmax``, and the same in y, the box misses when
   ``max(x) < X0``, ``min(x) >= X1``, ``max(y) < Y0`` or ``min(y) >= Y1``.
   A scissor with ``xmin >= xmax`` or ``ymin >= ymax`` culls every triangle;
#. ``small`` = 1 and its bounding box, taken from the quantized vertices
   and not clamped to the scissor, holds no pixel center: there is no
   integer ``i`` with ``min(x) <= 256 * i + 128 <= max(x)``, or no integer
   ``j`` with ``min(y) <= 256 * j + 128 <= max(y)``. A center on an edge of the
   box counts as held, so the rule never removes a triangle that covers a
   pixel center under any fill rule.

The rules use the batch's own SCISSOR and RASTER state. Only the first two
set an error flag. A triangle that breaks both sets only ``stat_error[0]``.

Builds. The ``small`` field is honored from release 1.4 on. Releases 1.0 to
1.3 ignore bit 3 of RASTER, and behave as later releases do with ``small`` =
0.

Tiler record
------------

A surviving triangle is sent on ``tri_data``:

=============== ============================================================
Bits            Field
=============== ============================================================
``[9:0]``       first tile column, ``max(min(x), X0) >> 13``
``[19:10]``     first tile row, ``max(min(y), Y0) >> 13``
``[29:20]``     last tile column, ``min(max(x), X1 - 1) >> 13``
``[39:30]``     last tile row, ``min(max(y), Y1 - 1) >> 13``
``[76:40]``     address of its index record, bits 39:3 (see `Index stream`_)
``[100:77]``    smallest z of the three vertices
``[124:101]``   largest z of the three vertices
=============== ============================================================

Tiles are 32 by 32 pixels, so a tile index is the fixed-point coordinate
shifted right by 13. The tile range is the bounding box clamped to the
scissor. Records leave in the order of the triangles.

Latency. Without back-pressure, a triangle's record is offered at most 9 cycles
after the later of two edges: the one that takes its indices, and the one that
takes the last of its batch's vertices that it names. Indices taken one or
more edges after that vertex give 8 cycles, and indices taken at the same edge
or earlier give 9. Back-pressure is ``tri_ready`` = 0 and a fabric that holds
AW, W or B back.

The bound is missed where two index banks close in quick succession. A bank
closed by IDX_BASE, FLUSH or filling is free again only when the write
response of its last burst has come back through the crossing, and a new
bank opens only when one is free, so with both banks closed the cull
pipeline stalls until the older one is freed. Closes that follow each other
faster than that round trip queue behind it, so no bound in cycles holds
there: the delay grows with the run of such closes. With the tiler always
ready and the fabric answering at once, records of the draws case are
offered up to 25 cycles after their last input.

Back-pressure. A record that waits at the port with ``tri_ready`` = 0 stalls
the cull pipeline. Until one waits, triangles are taken and culled as usual,
and survivors are still taken behind the waiting record until the pipeline
behind it is full (up to 9 were seen) before ``idx_ready`` falls. A stalled bank change stalls it too (see Latency).

Position stream
---------------

Blocks
~~~~~~

The vertices of a position stream are compressed in blocks of 16 consecutive
vertex numbers. Block ``b`` holds vertices ``16b`` to ``16b + 15`` and is
written at its slot, byte address ``POS_BASE + 160 * b``. A block is closed
when its 16th vertex is written, or early by POS_BASE or FLUSH, so it holds 1
to 16 vertices.

A block is 1 to 10 words of 128 bits, written to consecutive 16-byte
addresses from the start of its slot. Bytes of the slot beyond the block are
not written. The first word is the header:

============== =================================================
Bits           Field
============== =================================================
``[71:0]``     first vertex ``{z, y, x}``
``[76:72]``    number of vertices, 1 to 16
``[81:77]``    width of the x deltas, ``wx``, 0 to 24
``[86:82]``    width of the y deltas, ``wy``
``[91:87]``    width of the z deltas, ``wz``
``[127:92]``   0
============== =================================================

Each later vertex ``k`` (1 to count - 1) is stored as three deltas against
the first vertex, ``d = (v_k - v_0) mod 2^24`` for each component, read as a
24-bit two's complement number. The width of a component is the smallest
``w`` from 0 to 24 for which every delta of the block lies in
``[-2^(w-1), 2^(w-1) - 1]``; width 0 means every delta is 0. A delta is
stored as its low ``w`` bits.

The deltas form one bit string, least significant bit first: ``dx`` of vertex
1, ``dy`` of vertex 1, ``dz`` of vertex 1, then vertex 2, and so on. Bit ``j``
of the string is bit ``j mod 128`` of word ``1 + j / 128``. The block has
``1 + ceil((count - 1)(wx + wy + wz) / 128)`` words, and unused bits of its
last word are 0. To decode a vertex, sign-extend each delta to 24 bits and add
it to the first vertex modulo 2^24.

Index stream
------------

Each surviving triangle writes one 8-byte record to the index stream. The
first survivor after IDX_BASE goes to the base, and each later one to the next
8 bytes.

============ ===================================================
Bits         Field
============ ===================================================
``[19:0]``   vertex number of ``i0``
``[39:20]``  vertex number of ``i1``
``[59:40]``  vertex number of ``i2``
``[60]``     1 if the triangle is front-facing
``[63:61]``  0
============ ===================================================

Records are written in the order of the triangles. Two records share a
16-byte beat. A beat that carries only one record has its strobes on that
record's eight bytes alone.

Memory writes
-------------

Both streams drain through the AXI port. A bank is the unit of work: the
position side fills one bank of up to 512 words while the other drains, and
the index side one bank of up to 256 records. A bank is closed when it is
full, at POS_BASE or IDX_BASE of its own stream, and at FLUSH. One bank always
holds one stream.

========================= ====================================================
Rule                      Value
========================= ====================================================
Burst type and beat size  INCR, 16 bytes
Position bursts           one for each block, 1 to 10 beats
Index bursts              at most 8 beats
4 KB boundary             a burst that would cross it is split into two
Outstanding bursts        at most 16
Order                     W data never comes before its AW by more than the
                          AXI rules allow; a burst's data are all in the
                          block before its address is issued
Strobes                   all 1, except one-record index beats
Error response            SLVERR or DECERR sets ``stat_error[2]``; the data
                          are not written again
========================= ====================================================

The order of writes to different addresses is free. Each byte is written with
its final value, and a byte may be written more than once after a fabric
reset. The two streams may share a bank pair's turn on the port in any order.

Status
------

============= ================================================================
Output        Meaning
============= ================================================================
stat_idle     1 when no vertex, packet or triangle is in flight, both streams
              are empty, and every write has had its response. It is 0 from
              the cycle after a beat is taken, and rises at most 7 cycles
              after the last write response is taken. After a compute reset
              it waits for the crossing's reset handshake: it rises at most
              18 cycles at the rated clocks, and within four ``aclk`` and
              twelve ``clk`` periods at others, after the later of the end
              of the reset and the last response to a burst issued before
              the reset reached the fabric side
stat_error[0] an index at or above the count of its complete batch
stat_error[1] a batch of more than ``VRF_DEPTH`` vertices
stat_error[2] an AXI error response
stat_error[3] an unknown packet opcode, or a vertex number of 2^20 or more
              named by a triangle
============= ================================================================

The error flags stay set until ``rst_n`` is asserted. ``stat_error[2]`` is
cleared by either reset.

Errors
------

A batch that reaches ``VRF_DEPTH`` vertices without ``vtx_last`` is treated as
complete. ``stat_error[1]`` is set as the first vertex past ``VRF_DEPTH`` is
taken, and its further vertices are taken and
dropped, up to and including the one with ``vtx_last``, whether the file has
room or not. Dropped vertices take no vertex number and are not stored. Its
triangles are processed against the first ``VRF_DEPTH`` vertices.

Requests that meet on one resource
----------------------------------

=============================================== ===============================
Case                                            Outcome
=============================================== ===============================
A file entry is written in the cycle of its     The read returns the old
last read                                       value. The write is never
                                                to an entry still in use
A triangle names the vertex written in its      It waits one cycle at the port
own cycle                                       and reads the new value
The packer and the triangle reads use the same  All four read ports are
entry                                           independent
Fill and drain on one bank                      Never: a bank fills only after
                                                every burst from it has had its
                                                response
Both streams on the data FIFO                   The order between the two
                                                streams is free
POS_BASE or FLUSH with both position banks busy The port stalls until a bank
                                                is free
Block descriptor queue full                     ``vtx_ready`` is low until
                                                room is reserved for every beat
                                                already taken
=============================================== ===============================

Resets
------

Compute reset alone (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register on ``clk`` returns to its reset state: the file, the batches,
the cull pipeline, both fill sides and every bank are empty, configuration is
back to its reset values, and the error flags are cleared. Data not yet in
memory are lost. The fabric side finishes every burst whose address it issues
before the reset reaches it through its synchronizer, which is at most one
``clk`` and three ``aclk`` periods after the reset takes effect, even once
``rst_n`` has risen, and drops the rest. A FLUSH taken after the reset does
not wait for the responses of those bursts, and an error response to one of
them does not set ``stat_error[2]``. ``vtx_ready``, ``idx_ready``,
``tri_valid`` and ``pt_out_valid`` are 0 from the edge at which the reset
takes effect until it ends, and both ready outputs are 1 in the first cycle
after it ends, so an access offered then is taken at once. A triangle taken in
that cycle waits inside the block for its vertices, not at the port. The
stream side holds its writes into the crossing until the crossing has been
cleared on both sides. The pass-through is cleared: the beat taken at the edge
before the reset takes effect and every beat taken until it ends are lost, so
``pt_out_valid`` stays 0 for two edges after the reset ends, and the beat
taken in the first cycle after it comes out two edges later, as any other.

Fabric reset alone (``aresetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compute side keeps running, and the tiler stream is unchanged. Every AXI
output, ``axi_bready`` included, is 0 from the edge at which the reset takes
effect until it ends. The outputs follow the synchronized reset, so
``axi_awvalid`` and ``axi_wvalid`` may stay 1 until the second ``aclk`` edge
after ``aresetn`` falls, where the AXI rule asks for them to be low while
ARESETn is low. The subordinate must take no transfer while ``aresetn`` is
low. One reset by the same ``aresetn`` takes none. Every bank from which a
burst is unanswered at the reset is written again from its start once the
reset has ended. The final memory image is complete and exact. The vertex
and index ports back-pressure while the banks wait.

Both resets
~~~~~~~~~~~

The crossing is never cleared from one side alone. Either reset stops the
compute side from writing into it, and its pointers are cleared on both sides
under a two-way handshake before either side leaves reset.

Scan mode
~~~~~~~~~

With ``scan_en`` = 1 every clock gate is open and every register shifts; the
chains are 16, none mixing ``clk`` and ``aclk``. Apply a reset of both
domains after shifting and before functional operation.
