ECOs of earlier releases
========================

The layouts of release 1.7 are built from ``rtl/`` alone. These folders keep
the ECOs of earlier releases, which run at the commit of release 1.6,
``89c528e``, with ``make grid-eco`` and ``make small-cull-eco`` there:

================= =============================================================
Folder            Contents
================= =============================================================
``grid/``         sign-off configuration of release 1.1, the power-grid ECO of
                  release 1.0's layout (``flow/grid_eco.tcl``, ``runs/g1.rst``)
``small_cull/``   release 1.4's small-triangle cull: patches, the ECO's logic
                  and tables, and the sign-off configurations of both grades'
                  ECO layouts (``flow/small_cull_eco.tcl``, runs k1 to k5)
================= =============================================================
