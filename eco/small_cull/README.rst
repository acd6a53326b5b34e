Small-triangle cull
===================

Release 1.4 added the ``small`` field of the RASTER packet (bit 3) and its
cull rule to the released layouts of both grades, as an ECO. The rule is
stated in the interface page under Cull rules. This folder holds that
change: patches of the RTL, the model and the case generator, and the logic
that the ECO added to each routed database, with the sign-off
configurations of the two ECO layouts. From release 1.7 the patches are part
of ``rtl/``, ``model/`` and ``tests/cases/``, and every layout is built from
them, so the build no longer applies them. The ECO and its checks run at the
commit of release 1.6, ``89c528e``, whose ``make`` applies the patches to a
copy under the build folder.

Function
--------

A pixel center lies at ``256 * i + 128`` in the quantized coordinates. For one
axis, with ``lo`` and ``hi`` the smallest and largest coordinate of the three
vertices (24-bit two's complement, ``lo <= hi``), write ``L = lo >> 8`` and
``H = hi >> 8`` (arithmetic shifts, so ``L`` and ``H`` are the pixel columns
of the two ends) and ``f = lo[7:0]``, ``g = hi[7:0]`` for the offsets inside
the pixel. The box holds a center on that axis exactly when one of these is
true:

- ``H = L`` and ``f <= 128 <= g``, the center of the one pixel lies inside;
- ``H = L + 1`` and not (``f > 128`` and ``g < 128``), that is the center of
  the first pixel or of the second one is inside;
- ``H >= L + 2``, a whole pixel lies inside.

The triangle is culled as empty when ``small`` = 1 and either axis holds no
center. The test needs only the high 16 bits of each bound compared for
equality with ``L`` and ``L + 1``, and the low byte of each compared with 128.

Pipeline and registers
----------------------

The released layouts hold only bits 23:8 of the bounding box registers of
T3, because no released rule reads the low byte, and the bounds select may
compare only those bits. The rule needs the low byte of each end, so the
change computes it in T3 from the operand registers, with full 24-bit
compares in the same select as the bounds, and registers two flags an axis:
the lower end lies past the center of its pixel (``f > 128``), and the upper
end before it (``g < 128``). T4 compares the pixel columns (bits 23:8 of the
bounds, already registered) for equality with ``L`` and ``L + 1``, takes the
``small`` bit of the triangle's batch, selected by ``t3_tag.slot`` as the
scissor is, and registers the result in ``t4_empty``. T5 merges it into the
scissor miss: ``t5_miss <= t4_miss | t4_empty``. From T5 on, an empty
triangle travels exactly as one that misses the scissor, so the record, the
index record, the error flags and the latency are those of release 1.3. No
stage is added.

==================================== ===== ====================================
Register                             Bits  Clock and load
==================================== ===== ====================================
``u_vtx_in.small_cull``              1     ``clk``, loaded at V0 by a RASTER
                                           packet, reset to 0 by the compute
                                           reset
``u_batch.small_cull[s]``            4     ``clk``, one a batch slot, loaded
                                           with ``raster`` when the batch's
                                           first vertex leaves V0
``u_cull.t3_min_x_past_center``,     4     T3's gated clock, loaded with the
``t3_max_x_before_center``, and the        bounds
same in y
``u_cull.t4_empty``                  1     T4's gated clock, loaded at the same
                                           edge as ``t4_miss``
==================================== ===== ====================================

The RASTER state and the descriptor field are registers of their own beside
``raster``, so that every released register keeps its name. They follow the
rules of ``raster``: the packet updates the state for the next batch, a batch
keeps the state of its first vertex, and the descriptor is not reset, because
a slot is written before it is read. The descriptor is read at T4 and must
stay unchanged until the triangle leaves T7. A slot is freed only when its
last triangle has reached T8, as for the scissor that T4 already reads.

The flags of T3 and ``t4_empty`` share the gated clocks of the bounds and of
``t4_miss``, so they hold their values while the pipeline stalls and are
overwritten only by the next triangle. With ``small`` = 0, ``t4_empty`` is 0
for every triangle, and ``t5_miss`` equals ``t4_miss``.

Timing. The new logic of T3 is six 24-bit signed compares that run side by
side and a select of one bit, from the operand registers. That of T4 is two
16-bit equalities and an increment an axis, a select of four bits and a few
gates. Both run from registers to a register. The existing paths out of the
operand and bound registers see only the added load. The merge in T5 adds one
gate in front of ``t5_miss``.

Scan. Each new register is a scan flop of the kit, like every other. The
registers go one a chain into the shortest chains of their clock, after the
flop of that chain nearest to them, so that the chains stay balanced within
one flop. Every flop inverts, so each chain that gains one gets an inverter
in front of its ``scan_out`` driver and keeps ``scan_in``'s polarity at
``scan_out``. Every chain stays on one clock.

ECO
---

The ECO adds the change to the released routed databases: release 1.1's
layout for the 1.066 GHz grade and release 1.3's for the 1.2 GHz grade. One
script, ``flow/small_cull_eco.tcl``, serves both. ``logic.sv`` holds the added
logic alone, with a port for each existing signal that it reads or drives; it
is synthesized with the layout's libraries. ``registers.tsv`` names the new
registers and the released register beside which each goes. ``taps.tsv``
names, for each port of the logic, the register pin whose net it joins. An
input joins the net as it is before the ECO. An output takes its pins off
their nets and drives them, as at ``t5_miss``. The script:

#. adds each register beside its neighbour, on the neighbour's clock net and
   scan enable, and stitches it into a chain as above, writing the chain
   record of the new layout;
#. adds the logic's cells at the middle of the pins that they connect to, and
   legalizes them on free sites with every released cell locked;
#. routes the changed nets, extracts, and repairs with every released cell
   and clock net held: the new nets' slew and load with 10% of each limit in
   hand, setup to the released layout's worst setup slack, hold to the
   grade's ECO margin, and the new paths' hold to the grade's
   ``SMALL_CULL_HOLD_MARGIN`` with a buffer or delay cell in front of each
   end that misses it;
#. stops if a released cell moved, was resized or removed, if a clock net
   gained a pin other than a new register's clock pin, or if a flop is in no
   chain.

The stage writes ``small_cull.odb``, its DEF and SPEF, the chain record
``scan_chains.txt`` and, in ``reports/``, ``small_cull.rpt`` with the figures
before and after, ``small_cull_paths.rpt`` and ``small_cull_shapes.tsv``, the
new cells and routed wires for the DRC window listing of
``flow/drc_windows.py``. ``doc/releases.rst`` and ``runs/k1.rst`` to
``runs/k5.rst`` give what each run of it found.
