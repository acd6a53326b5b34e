Run b1: a compute reset that leaves small set
=============================================

The interface specification (Sablefish-VPC interface, Configuration packets)
gives ``small`` = 0 after reset, and the small-triangle cull of release 1.4
holds that state in ``u_vtx_in.small_cull``, which the compute reset clears.
Run b1 checked that the testbench notices when it does not. It was made at
commit ``69f5d94`` with the files that add ``make
check-small-cull-reset-damaged``, in a build folder of its own.

The target copies the RTL that ``make small-cull-sources`` patched and
applies ``tests/small_cull/drop_small_reset.patch``, which takes the single
line ``small_cull <= 1'b0;`` out of the reset branch in ``vpc_vtx_in.sv``.
Nothing else changes, so ``small`` keeps its last RASTER value through a
compute reset. The batch descriptors ``u_batch.small_cull[s]`` have no reset
in the design and were left alone. The target then runs two runs of the
patched bench on the patched cases in the simulator, four-state:
``+test=reset_compute`` and ``+test=reset_both``. In both, the first beat of
reset_a sets ``small``, a reset interrupts reset_a after that beat, and
reset_b follows, whose first batch holds two triangles with no pixel center
that only ``small`` = 0 passes.

Both runs caught it, each with the same line::

    check-small-cull-reset-damaged: reset_compute caught it in 0 s: BENCH FAIL case reset_b: record 0 (index beat 0) is 1d93220e79e4a1680000000300900c03, expected 100000100000016800000000c0300c03
    check-small-cull-reset-damaged: reset_both caught it in 0 s: BENCH FAIL case reset_b: record 0 (index beat 0) is 1d93220e79e4a1680000000300900c03, expected 100000100000016800000000c0300c03
    check-small-cull-reset-damaged: both reset runs failed on reset_b's first record, as they must

The record offered first carries the tile range and depth of reset_b's
record 2 (index beat 2) at the record address of record 0, so the two
triangles without a center were culled.
The bench stopped about 21 ``clk`` cycles after the last reset was released.
The same target was run once more with ``SMALL_CULL_RESET_RTL`` pointed at
the undamaged patched RTL. There both runs passed, and the target failed
with ``not caught by reset_compute reset_both``, as it must:

============== ============================================ =====================================
Run            Patched RTL                                  Damaged copy
============== ============================================ =====================================
reset_compute  ``BENCH PASS``, 3,015 cycles, 3 resets,      ``BENCH FAIL`` at reset_b's record 0,
               155 records of reset_b                       reset released at ``clk`` edge 1748
reset_both     ``BENCH PASS``, 2,911 cycles, 3 resets,      ``BENCH FAIL`` at reset_b's record 0,
               155 records of reset_b                       reset released at ``clk`` edge 1625
============== ============================================ =====================================

Each run took less than a second, and the whole target 0.9 s on three cores.

Not checked by this run: the other ten bench runs and other seeds on the
damaged copy, the four-state reset test (in which ``small_cull`` now starts
unknown until the first RASTER packet), any netlist, and Verilator, in which
sign-off runs the bench. A fabric reset alone does not touch ``small``, so
reset_fabric has nothing to catch. ``make ci`` runs the target since it was
added, and ``make signoff-small-cull`` does not.
