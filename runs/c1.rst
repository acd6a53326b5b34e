Run c1: placed and routed trial of the delay cells
==================================================

The layout flow bars every fractional-drive cell of the kit with
``*x1p*_ASAP7*`` and ``*xp*_ASAP7*``, as the ASAP7 platform of the flow
scripts does. The bar was first written there for pin access, because cells
of drive 1 and below were hard to reach. It also keeps out the kit's delay
cells HB1xp67 to HB4xp67, which pad hold with fewer cells than BUFx2. Run c1
tested those eight cells (RVT and LVT) in a layout of their own, before the
1.2 GHz grade used them.

``make cell-trial`` (``flow/cell_trial.py`` and ``flow/cell_trial.tcl``, 3
threads) writes a netlist of 300 cells of each of the eight masters and of
BUFx2 as a control, in chains of ten with a side load on every fifth cell,
places it at 70% of a 17.7 um core with the block's taps, rails and straps,
and routes it on M2 to M7. It stops on any pin without an access point and
on any violation left after detailed routing.

=================== ========= ============================ ==============
Master              Instances Fewest access points (A, Y)  Violations left
=================== ========= ============================ ==============
HB1xp67, R and L    300 each  6, 8                         0
HB2xp67, R and L    300 each  6, 8                         0
HB3xp67, R and L    300 each  6, 8                         0
HB4xp67, R and L    300 each  7, 8                         0
BUFx2 (R)           300       6, 10                        0
=================== ========= ============================ ==============

The router's pin access found no pin without access points (2,830
instances, 592 access points). Its violations by iteration were 7, 4, 4, 3,
3 and 0. Cores filled to 79, 84, 88, 94, 97 and 98% routed clean as well,
each within six iterations. The violations of the iterations between, where
they were written, lay at port pins on the die edge and touched no cell.

The check was seen to fail. With every cell given ports of its own (5,400
ports into a core filled to 95%), the router left 50,427 violations and the
trial stopped with ``cell_trial: FAIL, violations remain after detailed
routing``. A core asked at 104% stopped in placement.

Not tested by this run: timing, more than one placement, the kit's DRC deck
and fill cells. OpenROAD's own DRC check, run on the routed trial outside
the project, found 0 to 16 small M3 spacing and line-end markers between
abutted cells, some on delay cells. The same check finds 420 markers of the
same kinds on the block's own routed layout of release 1.1, which has no
delay cell and passes sign-off, so those markers were not read as a fault of
these cells.

The delay cells are therefore allowed by name, HB1xp67 to HB4xp67 in RVT and
LVT, to hold repair alone in the 1.2 GHz grade (``HOLD_CELLS`` in the
Makefile, ``with_hold_cells`` in ``flow/corners.tcl``). In the grade itself
(run u1) they routed with no violation and sign-off's DRC draw judged no
marker. The rest of the fractional-drive cells stay barred, because they
were not tried.
