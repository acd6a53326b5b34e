Sablefish-VPC design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was later worked through
the plan and the requirements. Each finding below has a failing case, the fix
taken into the specification, and the bench run, assertion or flow run that
covers it. Bench runs are named by their plusargs (``tb/README.rst``).

==== ================================================= ======== ================================================ ==========================================
ID   Failing case                                      Severity Fix                                              Covered by
==== ================================================= ======== ================================================ ==========================================
R1   A quad batch sent in step with its triangles saw  serious  Count and complete flag change only at the       ``+test=instep``: strip order and a quad
     a closed batch with count 0 and culled both                write. ``vtx_last`` travels with the vertex.     batch at every batch size, compared with
     triangles, or read an entry before its vertex              Ready subtracts every entry allocated in V0 to   the model
     was written.                                               V2.
R2   FLUSH inside a position stream moved vertex 40    serious  After FLUSH the vertex number rounds up to a     ``+test=draws``: FLUSH after partial
     into the slot of vertices 32 to 39.                        multiple of 16.                                  blocks; every vertex decoded from memory
R3   Index records written two a beat with full        serious  One-record beats strobe their own half. Every    ``+test=draws``: odd survivor counts
     strobes wrote past the stream's end and over the           burst is split at 4 KB.                          across FLUSH and IDX_BASE, a 4 KB
     next stream's first record.                                                                                 crossing; the bench's AXI memory checks
                                                                                                                 strobes and boundaries on every run
R4   One set of widths in the width scan was           serious  Block descriptors wait in a queue of four, and   ``+test=draws`` (short draws back to
     overwritten by the next block while the packer             the vertex port stalls before it can overflow.   back), ``+test=nocull`` (banks busy)
     was stalled.
R5   A triangle registered with its last vertex        moderate Quantizer in two stages and write at the end of  Latency assertion in the bench on every
     reached the tiler 11 to 14 cycles later.                   V2; the bound of nine counts from the later of   triangle of the runs without
                                                                the two arrivals.                                back-pressure
R6   A fabric reset alone cleared compute-side state   serious  A fabric reset leaves the compute side running;  Bench reset run with ``aresetn`` in
     and renumbered survivors.                                  unacknowledged banks are sent again.             mid-traffic: tiler stream unchanged,
                                                                                                                 memory image exact
R7   A compute reset alone cleared the FIFO's write    serious  The crossing is cleared on both sides under a    Bench reset run with ``rst_n`` in
     pointer in mid-burst and hung both domains.                two-way handshake; the fabric finishes issued    mid-burst; the AXI checker holds every
                                                                bursts.                                          AW to its beats; an access in the first
                                                                                                                 cycle after the reset
R8   A clock-gated stage missed its synchronous reset  serious  Every gate enable is forced on in its domain's   Bench reset run with ``tri_ready`` held
     while stalled, and stale triangles drained after           reset.                                           low through the reset; four-state run
     the reset.                                                                                                  with no unknown control output
R9   A batch of ``VRF_DEPTH`` + 1 vertices hung both   moderate A count of ``VRF_DEPTH`` without ``vtx_last``    ``+test=errors``
     ports.                                                     completes the batch and flags it.
R10  A 16-entry data FIFO held one 16-beat index       serious  Index bursts of at most 8 beats.                 ``+test=workload``: both rate figures
     burst, so bursts could not overlap.                                                                         at 1000 per mille
R11  The full-rate rule counted only AXI bits.         moderate Two conditions: the drain and the W channel.     ``+test=workload`` and ``+test=nocull``
R12  The pass-through's output budget was read as      moderate Budgets count from the mean clock arrival; the   Clock-tree run record with insertion
     capping insertion at 300 ps.                               plan states about 300 ps of insertion.           and port-register spread
R13  Three short draws filled three queue entries; a   serious  ``vtx_ready`` reserves a queue entry for every   ``+test=nocull``, case reserve: short
     17-vertex batch and POS_BASE then pushed a fifth           beat already taken that will close a block.      draws, 17-vertex batch and POS_BASE
     descriptor while the port stalled too late.                                                                 while AXI back-pressure fills both banks
R14  A bank held blocks of two position streams, and   serious  A bank closes when the next slot or record       ``+test=draws``: POS_BASE and IDX_BASE
     the drain wrote the first stream's blocks at the           address does not follow the last one, and keeps  changes without FLUSH inside one bank
     second stream's base.                                      its own base.
R15  The tiler could not tell which index stream a     serious  The tiler record carries the index record's      ``+test=draws``: IDX_BASE with a wholly
     survivor number belonged to when a stream had no           address (bits 39:3) in place of a survivor       culled batch between two others
     survivors.                                                 number; ``tri_data`` is 125 bits.
R16  A batch of 33 vertices sent before its triangles  moderate Vertices past ``VRF_DEPTH`` are taken and        ``+test=errors``: the overlong batch is
     found no free entry for vertex 33, so neither              dropped whether the ring has room or not.        sent wholly before its triangles
     port could move.
R17  Vertex numbers wrapped after 2^20 vertices while  moderate A stream holds 2^20 numbers; a triangle that     ``make sim-limit`` runs ``+test=limit``,
     slots went on, so the render pass fetched the              names a vertex beyond is culled and sets         outside sign-off: records on vertices up
     wrong vertex.                                              ``stat_error[3]``.                               to 2^20 - 1 exact, triangles on 2^20 and
                                                                                                                 above culled with ``stat_error[3]``, and a
                                                                                                                 new stream after POS_BASE
==== ================================================= ======== ================================================ ==========================================

Small-triangle cull (release 1.4)
---------------------------------

The plan of the small-triangle cull ECO (``eco/small_cull/README.rst``) was
reviewed before its RTL was written, by a reviewer who had only the
specification and that plan. The findings and what was done:

==== ================================================= ======== ================================================ ==========================================
ID   Failing case                                      Severity Fix                                              Covered by
==== ================================================= ======== ================================================ ==========================================
S1   x = 0x180, 0x1C0, 0x1A0 with ``small`` = 1: the   serious  The released layouts were read: bits 7:0 of the  Case ``small`` (``+test=cull``): boxes
     released layouts may hold only bits 23:8 of the            bounds are not there. T3 now compares the full   inside one pixel column with a center on
     T3 bounds, whose select may then take 0x1C0 as             24-bit operands in the bounds' select and        an edge, in x and in y, with the vertex
     the minimum, read ``f`` = 192 and cull a                   registers two flags an axis, the ends against    order drawn at random; equivalence of
     triangle whose box holds the center at 384.                their pixel centers.                             each ECO netlist with the patched RTL
S2   ``t5_miss <= t4_miss | t4_empty`` and the new     minor    Outputs of the ECO logic take their pins off     Equivalence with the patched RTL and the
     chain positions need pins taken off their nets;            their nets (``taps.tsv``), and the stitching     scan shift simulation of the new chains
     joining alone leaves two drivers on a net.                 moves the next flop's scan input.                (``make check-scan`` on each ECO netlist)
S3   The plan named ``u_batch_ctrl``, which holds no   minor    The plan and the ECO tables use ``u_batch``;     The ECO stage stops on a register that
     register; the descriptors are in ``u_batch``.              the stage finds every register by its RTL name.  the layout lacks
S4   Sliver (0, 5), (1024, 1029), (1024, 1030) holds   minor    The RASTER row and rule 6 say the bounding box.  Interface page, Configuration packets
     no center, but its box does: the packet table              The rule never culls a triangle whose box holds  and Cull rules
     said "triangles", rule 6 "bounding box".                   a center.
S5   Scissor xmin = 1, x in [100, 300]: the box        minor    Rule 6 takes the box of the quantized vertices,  Case ``small``: boxes cut by the scissor
     clamped to the scissor holds no center, the                not clamped to the scissor.
     unclamped box holds 128.
S6   A slot freed at T2 could be written by the next   minor    The specification states that a slot is freed    Case ``small``: ``small`` changes every
     batch while the old triangle reads RASTER at T7.           when the batch's last triangle reaches T8.       two batches as the four slots are reused.
                                                                                                                 Whether a reuse meets a triangle of the
                                                                                                                 older batch in T4 to T7 is not measured
S7   Nothing at the ports tells which build runs, so   minor    The interface page and the integration notes     Bench runs on the patched copy only;
     a bench cannot know what ``small`` = 1 expects.            say which releases honor the field. The patched  released runs with bit 3 cleared on each
                                                                model and cases serve the patched copy alone.    ECO netlist
==== ================================================= ======== ================================================ ==========================================

Compact derivative (release 1.5)
--------------------------------

The floorplan plan of the compact derivative (the specification's Compact
derivative section) was reviewed before its layout was accepted, by a reviewer
who had only the requirements, the specification and the plan, and worked the
cases from the kit's SRAM and technology views. The outline, the SRAM pin
heights, the fence and the track counts were recomputed and held. The
findings and what was done:

==== ================================================= ======== ================================================ ==========================================
ID   Failing case                                      Severity Fix                                              Covered by
==== ================================================= ======== ================================================ ==========================================
C1   203 AXI pins four M4 tracks apart span 39 um of   moderate The AXI pins stand two M4 tracks (0.096 um)      Pin order file and floorplan check of run
     the east edge, but the strip of rows under the             apart and span 19.4 um, inside the strip.        m2 onward; router violations 0 and no
     index column is 28 um high, so the upper pins                                                               global route overflow in runs m2 and m3
     face the lower index SRAM, which blocks M1 to M4.
C2   Rounded to whole rows, the outline moves in       moderate None to the setting: with this netlist it lands  ``make check-floorplan`` in CI on every
     steps of 0.28 points, so 60.25% lands at 59.97%            at 60.18%, and the floorplan check fails a       landing (band 60% to 61%), seen failing on
     with 0.7% fewer cells; the specification also              start under 60%. The specification gives the     the widened core of
     gave the rounded core as the 60% core.                     21,984 um2 asked and the 21,919 um2 drawn.       ``make check-floorplan-damaged``
C3   The SRAMs' 18 mW do not grow with the die, so the minor    The specification scales the logic's density,    Sign-off's ir item on the routed
     logic's current density rises 36%, not 25%: the            estimates 1.4% to 1.75% with the finer straps,   derivative (runs m2 and m3)
     released grid would drop 2.2%. Power and layers            and lists the M7 straps.
     listed no M7 straps.
C4   The upper index SRAM's read pins sit 46 to 65 um  minor    The specification gives each SRAM's pin heights  Router violations 0 in runs m2 and m3
     above the column's foot, and its read wires pass           and the upper index SRAM's path down the
     the lower SRAM's write pins in the channel.                channel.
C5   The compressor's 72 bits leave the file east on   minor    The specification says that M6 is shared there   No global route overflow in runs m1 to m3
     M6 beside about 180 pass-through wires, so the             and counts the tracks: about 250 of 680.
     two do share a track direction over the fence.
==== ================================================= ======== ================================================ ==========================================

Compact derivative, release 1.6
-------------------------------

The changes of release 1.6 (the specification's SRAM clocks, SRAM clocks and
hold, and AXI outputs paragraphs, with their scripts) were reviewed after
run n5 and before the release, by a reviewer who had the requirements, the
specification, the scripts and the run records. The SRAM budgets at both
corners, the SRAM clock window and the port bands were recomputed and held.
The layout was not changed for these findings, so each stays open for the
next layout of the derivative.

==== ================================================= ======== ================================================ ==========================================
ID   Failing case                                      Severity Fix                                              Covered by
==== ================================================= ======== ================================================ ==========================================
D1   ``axi_awvalid`` sits four cells behind its pin    moderate None in release 1.6: the specification and run   Liberty views of release 1.6 (466.9 ps,
     (two buffers and an inverter), but the move walks          n5 state the miss. The walk should follow        within the 500 ps budget); not checked
     three, so its register stays 72 um from the pin            buffers and inverters to the register and stop   by any own check
     without a message.                                         on a pin that it cannot trace.
D2   The trim judges the worst path through a buffer   minor    None: no HB3 or HB4 was taken out in run n5.     Sign-off hold of run n5 (+7.6 ps at FF)
     on one edge, and HB4 delays differ by 7.6 ps               The trim should take the larger of the rise
     between rise and fall at FF, so a path of the              and fall delays.
     other edge may keep 3 ps, not 8.
D3   The hold reports count ``hold*`` buffers, not     minor    Run n5's record gives both counts: 16 scan-link  ``make hold-report`` (``hold*`` only)
     the ECO's ``pad_hold`` buffers, two of which sit           buffers, 18 with the pad buffers.
     on scan links in run n5.
D4   The AXI outputs paragraph put the crossing's      minor    The specification gives the 938 ps bound of the  Sign-off's slack of run n5 (250 ps on the
     paths into the moved registers on ``aclk``; they           ``clk`` to ``aclk`` paths.                       worst crossing path, flow)
     run from ``clk`` storage under a 938 ps bound.
D5   The SRAM checks' 50 ps of hold carry no derate,   minor    None in release 1.6. The SRAM inputs' hold at    Sign-off's hold at FF and SS
     and with no padding left at SRAM inputs the                FF keeps 24 ps or more on the review's count.
     typical-only view has no margin of its own.
==== ================================================= ======== ================================================ ==========================================

Reset gating and drain, release 1.7
-----------------------------------

The three mends of release 1.7 (the drain's block boundary, the AXI outputs
and ``pt_out_valid`` gated with the synchronized resets, and the
pass-through's own synchronizer) were worked through against the
requirements, the interface page and the RTL before the layouts were
accepted, cycle by cycle where it mattered, with the bench and copies of the
RTL in the simulator. The drain's walks, the stage-2 burst assembly, the
restart after a fabric reset and the AXI handshakes in the first cycle of a
reset and after it held. The findings and what was done:

==== ================================================= ======== ================================================ ==========================================
ID   Failing case                                      Severity Fix                                              Covered by
==== ================================================= ======== ================================================ ==========================================
E1   The bench compares the pass-through only from     moderate A check of the project's own drives a beat in    ``make check-pt-reset`` and its damaged
     the fourth edge after a compute reset ends, so a           every cycle through compute resets and checks    twin, in CI
     copy whose pass-through leaves reset one edge              ``pt_out_valid`` and the data on every edge
     late lost the first beat and still passed                  from the reset on.
     reset_compute, reset_both, errors and nocull.
E2   Two synchronizers of ``rst_n`` 200 um apart       moderate The pass-through's first stage is placed a site  Place stage's report of each layout (runs
     sample it at instants up to about 100 ps apart,            from the block's own and samples the same net;   v2 and v3); sign-off's crossings item
     so a reset that falls between them takes effect            only its second stage stands by the east pins.
     at the pass-through one edge after the other               A shared first stage fails sign-off's
     ports, or releases it one edge apart.                      synchronizer structure.
E3   The integration notes name AXI registers that     minor    The notes are read again from the new layouts.   Integration notes of release 1.7
     the gating renamed (``axi_wdata[118]``,
     ``axi_awaddr[0]``).
==== ================================================= ======== ================================================ ==========================================

With both first stages side by side, the two synchronizers can still part
when ``rst_n`` changes within the skew of their clock pins and their
aperture, a few picoseconds, where which edge a lone synchronizer takes is
itself undefined. Finding D1 of release 1.6 is mended in the same layouts:
the move of the AXI output registers walks up to five cells from each pin,
through the reset gate.
