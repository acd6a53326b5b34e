Run r1: first routed layout and first full sign-off
===================================================

The RTL of commit ``e23755b`` went through the whole flow, clock trees,
routing and GDS included (``make gds``), with the flow of commit ``da36bbb``,
and then through ``signoff run signoff/vpc_top.toml`` without the decks
(DRC and LVS were left out of this first run for its length). The RTL fixes
of ``4ffa3b2`` came later, so the bench figures of this run are those of the
older RTL.

============================ =============================================
Figure                       r1
============================ =============================================
Placed cells                 49,224 (sign-off's count)
Utilization                  55.5%
Setup slack, worst corner    +53.6 ps
Hold slack, worst corner     -5.3 ps (6 endpoints at SS)
clk insertion at SS          309.5 ps mean, 31.8 ps skew
Port registers               within 11.7 ps of the mean clock arrival
Clock-pin slew at TT         28.1 ps (limit 60)
Router violations            0
Signal wire                  451,203 um
Power at TT, workload        57.6 mW
Static IR drop               2.15% (limit 3%)
============================ =============================================

Sign-off's verdict was FAIL: 19 checks passed (size, design, equiv, rtl,
placement, electrical, parasitics, corners, grid, routing, macros, power, ir,
exceptions, constrained, clocks, sdc, goals, lock). The failing classes:

::

    FAIL  structure    unread_input: axi_bresp[0]
    FAIL  crossings    unlisted/func: 3020 crossings with no [[crossing]] entry:
                       aresetn to u_rst_aclk.u_sync.stage1, rst_n to
                       u_rst_clk.u_sync.stage1, u_stream.u_cdc.clk_state[1] ...
    FAIL  slack        hold/func/SS: -0.005335 ns, idx_data[11] to
                       u_idx_in.t0_indices[11]; 6 of 22786 endpoints miss
                       (TT 3, FF 1 endpoint; the same in shift)
    ERROR coverage, mutants, gatesim
                       the draws run fails its latency bound on this RTL
    ERROR record       runs/signoff.csv has no row for vpc_top
    not run            drc, lvs

Causes and the fixes that follow:

- ``axi_bresp[0]`` is unread because both error responses have bit 1 set.
  The port stays, since the AXI channel has two response bits; it goes under
  ``[[allow]]`` with that reason.
- The crossings need their ``[[crossing]]`` entries: the two reset
  synchronizers, the Gray pointers and synchronized levels of ``u_cdc``, and
  the FIFO words qualified by the synchronized write pointers.
- The hold misses are on index-port inputs. Sign-off picks the register that
  the port budgets count from one corner at a time, and its pick came up to
  6 ps later than the one of the flow's two-corner repair session, so paths
  that met hold in the flow missed at sign-off. Run r2 asks the vertex and
  index inputs for 10 ps more hold in the flow alone.
- The draws failure is fixed in the RTL of ``4ffa3b2``.
- ``runs/signoff.csv`` is written by the first sign-off run with
  ``--record`` on the routed layout of the frozen RTL.
