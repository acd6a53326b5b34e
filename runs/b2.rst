Run b2: three port faults before and after their mends
======================================================

The locked testbench now checks ``tri_valid``, ``pt_out_valid`` and every
AXI output from the edge at which each reset takes effect, and it holds
every record to the latency bound where nothing back-pressures. Run b2 ran
the twelve bench runs in the simulator (``make sim``) on four copies of the
RTL of commit ``e86205b``: the mended RTL, and three copies that each take
one mend out again. No flow ran, so the run has no row in the table.

Faults and mends
----------------

- Drain. ``header_seen`` set the end of the block being read for a header
  that reached stage 2 of the read pipeline after its walk had ended, once
  the walk of the other bank had taken one or two reads and brought
  ``pos_walk`` back. The stale end lasted into the next walk of that bank,
  which then took a word in the middle of a block for a block boundary,
  switched to a waiting index bank and sent the block's first words under
  the index burst's address. ``header_seen`` now also needs
  ``!walked[{1'b0, s2_bank}]``.
- AXI outputs. The output registers take the synchronized fabric reset one
  edge after it takes effect, so in that cycle a burst being offered was
  still offered. Every output is now the register ANDed with the inverse of
  the synchronized reset, and the B handshake is read from the gated
  ``axi_bready``.
- ``pt_out_valid``. The east stage's valid is gated the same way with the
  compute reset, from a synchronizer of the pass-through's own (run v2).

The project's own test of the drain fault is a case in the generated inputs
of the nocull run, which checks no latency: 60 rounds that close a 2-word
block's position bank with POS_BASE and a 1-word block's with FLUSH a few
cycles apart, then refill the first bank with a block of 8 to 16 vertices
and close an index bank of two records behind it (``base_storm`` in
``model/gen_cases.py``). Random storms of one- to three-vertex batches with
POS_BASE, IDX_BASE and FLUSH at random, 600 batches each, passed on the
unmended RTL at every seed tried (32 seeds at four mixes of the packets), so
the case was made directed. Twenty seeds of the directed rounds all failed
without the mend and the twelve tried with it all passed; the committed case
uses the seed of the nocull case.

Results
-------

====================== ============================ ==================================================
RTL                    Runs that fail               First failure
====================== ============================ ==================================================
mended                 draws, instep                record 34 (index beat 36) offered 21 and 20
                                                    cycles after its last input, bound 9, both index
                                                    banks busy
drain mend taken out   draws, instep, nocull        nocull: ``axi: byte 0x3180000800 written with 7b,
                                                    expected 00``
AXI gating taken out   draws, instep, nocull,       ``AXI outputs are not 0 during the fabric reset
                       errors, reset_fabric,        (aclk edge 3 of the reset)``
                       reset_both
valid gating taken out draws, instep, nocull,       ``valid output in compute reset: tri_valid 0
                       errors, reset_compute,       pt_out_valid 1`` (nocull at ``clk`` edge 11516)
                       reset_both
====================== ============================ ==================================================

On the mended RTL the nocull run ends with ``case nocull passed at clk edge
11445: 1400 records, 2490 memory lines, 2930 vertices decoded, 592 bursts``.
Draws and instep miss the latency bound in every copy; they stay in
``tb/pending``. The bench stops at the first record over the bound, so the
longest latencies were read from a copy of the bench, kept outside the
repository, that prints each record over the bound instead of failing:

============================== ============ ============== ==================
Run and case                   Records      Over 9 cycles  Longest (cycles)
============================== ============ ============== ==================
draws, case draws              175          18             25
instep, case instep            331          0              9
instep, case draws             175          20             24
cull, 400 short draws          1,320        1,244          71
============================== ============ ============== ==================

Every record over the bound started while both index banks may have been
busy, by the bench's own account. The last row replaced the cull case with a
stream of 400 draws of 3 to 8 vertices and 1 to 6 triangles, each opening
its own index stream with IDX_BASE, with the tiler always ready and the
fabric answering at once. Bank closes there follow each other faster than a
bank's round trip through the drain, the crossing and the fabric, so the
delay builds up along the stream.

Sign-off's bench (Verilator) on the mended RTL of commit ``e86205b`` with
``--only lock,design,bench`` gave 14 of 16 items passed, the two open items
being draws and instep, with both rates at 1000 per mille.

Not checked by this run: the netlists, other seeds of the bench, and a
compute or fabric reset in the first cycle of the drain fault's rounds.
