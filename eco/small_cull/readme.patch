diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,6 +7,13 @@
 is served by ``vpc_tb_axi_memory``, a write memory that checks the protocol
 and keeps every byte written.
 
+This copy is the bench of the small-triangle cull (release 1.4), which
+``make small-cull-sources`` writes under the build folder beside the patched
+RTL and cases. It differs from the released bench only in the cull run,
+which also runs the small case. Sign-off runs it from the ``design.json``
+that the same target writes, with ``+cases`` set to the copy's
+``tests/cases``. ``make sim`` runs the released bench, not this one.
+
 Each run loads one or more cases with ``$readmemh``. The vertex and index
 beats are offered in file order, with random gaps where the run asks for
 them. Records on the triangle port are compared in order with ``tri.hex``.
@@ -36,8 +43,8 @@
                                                    beat queue up
 ``+test=stalls +seed=2`` mixed, narrow             The same with other draws, and a DECERR
                                                    response that must set ``stat_error[2]``
-``+test=cull``           cull, area, convert       Latency, quiet ports after each FLUSH. The
-                                                   index stream of cull starts at its reset base
+``+test=cull``           cull, area, convert,      Latency, quiet ports after each FLUSH. The
+                         small                     index stream of cull starts at its reset base
 ``+test=draws``          draws                     Random gaps on both input ports, latency,
                                                    quiet ports after each FLUSH
 ``+test=instep``         instep, draws             Each triangle offered in the cycle of the
@@ -77,6 +84,13 @@
 in the reset runs lands while bursts are under way and traffic is still to
 come, and the next case is offered from the first cycle after the reset.
 
+The first beat of reset_a sets ``small``, and reset_b opens with two
+triangles that hold no pixel center, which only the reset value of ``small``
+passes. The last reset of reset_compute and of reset_both comes after that
+beat, so both runs fail when a compute reset leaves ``small`` set. ``make
+check-small-cull-reset-damaged`` runs them on a copy of the RTL without that
+reset.
+
 The latency check runs wherever the bench applies no back-pressure: a record
 must be offered at most 9 cycles after the later of the edge that took its
 indices and the edge that took the last vertex it names (``trimap.hex`` gives
@@ -251,7 +265,7 @@
 Sign-off builds the bench in Verilator and runs each entry of
 ``bench.plusargs`` in ``design.json`` from the repository root, adding
 ``+period_ns`` for ``clk``. It takes at most 12 runs, so a new case joins a
-run with the same settings, as convert joins cull. Outside sign-off, ``make sim`` runs the same runs in
+run with the same settings, as convert and small join cull. Outside sign-off, ``make sim`` runs the same runs in
 the project's simulator (``tools/sim.mk``), four-state, with a log and a
 verdict for each in ``build/tb``. Use ``make -j4 sim`` to run four at a time.
 ``make sim-depths`` runs the workload at ``VRF_DEPTH`` 24 and 40 from a copy of
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -4,14 +4,21 @@
 Each folder here is one case for the top-level testbench: the beats to drive
 on the vertex and index ports, and what the reference model expects on the
 triangle port and in memory. The files are generated, so do not edit them.
-To write them again after a change to the model or the generator, run this
-from the repository root::
+
+This copy holds the cases of the small-triangle cull (release 1.4), whose
+model honors the ``small`` bit of RASTER. ``make small-cull-sources`` writes
+it under the build folder: it applies the patches of ``eco/small_cull/`` to
+copies of the model, the RTL, the testbench and these cases, and then runs
+the patched generator from the root of the copy::
 
     python3 model/gen_cases.py
 
 The generator uses fixed seeds, so the files change only when the model or
-the generator does. ``python3 -m unittest discover -s model`` fails if a
-committed file differs from what the generator writes.
+the generator does. ``make small-cull-model`` runs the patched model's tests,
+which fail if a file here differs from what the generator writes. Against
+the released cases, small is new and workload, mixed, reset_a and reset_b
+have changed (see `Cases`_). ``limit`` is the released one, because its
+stream leaves ``small`` at 0.
 
 Files
 -----
@@ -63,7 +70,9 @@
 Case         Contents
 ============ ===================================================================
 workload     Closed tori, one band of 12 vertices and 12 triangles a batch,
-             half of the triangles back-facing and culled, blocks of 5 words
+             half of the triangles back-facing and culled, blocks of 5 words.
+             ``small`` is set, which culls 84 more triangles that hold no
+             pixel center
 ring         The tori of workload with bands of 16 vertices and 16 triangles,
              half the file at ``VRF_DEPTH`` 32, for which the case is written.
              Each band's triangles start at its third segment, so that the
@@ -71,7 +80,8 @@
              that the ring has no entry to spare at full rate
 mixed        Random batches of 1 to 16 vertices and 1 to 24 triangles, varied
              magnitudes, every cull mode, several scissors, packets between
-             and inside batches, unused packet bits set
+             and inside batches, unused packet bits set. The random bits also
+             set ``small`` in 23 of its 46 RASTER packets
 cull         Every cull mode and winding, zero areas, scissor edges touched
              and missed by one step, empty and full scissors, tiles 0 and
              1023, with the index stream at its reset base of 0
@@ -82,6 +92,14 @@
              and small coordinates of both signs
 convert      Quantizer edge values (ties, clamp limits, infinities, NaN,
              denormals, -0, z outside 0 to 1), each in a triangle
+small        The small-triangle rule: each edge of a box alone on a pixel
+             center and one step off it, exactly one center on both axes,
+             slivers between two centers in x, in y and in both, boxes across
+             zero, vertices clamped to the guard band, ``small`` changed
+             inside a batch both ways, ``small`` with back-face culling and
+             with a scissor that leaves the only center outside, and 240
+             random boxes up to about three pixels wide with ``small``
+             switched every two batches
 draws        FLUSH after partial blocks, base changes without FLUSH, wholly
              culled batches between IDX_BASE packets, odd survivor counts,
              index and position streams across 4 KB, short draws
@@ -102,10 +120,14 @@
              between and inside batches (``stat_error`` = 0xb)
 reset_a      Short random traffic with a FLUSH after about one batch in five
              and stream base changes between batches, for a run that is
-             interrupted by resets
+             interrupted by resets. Its first beat, a RASTER packet, sets
+             ``small``
 reset_b      Short random traffic at other stream bases, run in full after a
              reset. Its first batches follow only an IDX_BASE, so they rely on
-             the reset raster and scissor state and on the position base of 0
+             the reset raster and scissor state and on the position base of 0.
+             The first of them holds two triangles with no pixel center, which
+             only the reset value of ``small`` passes, and a later RASTER
+             packet sets ``small``
 ============ ===================================================================
 
 The 2^20 limit run
