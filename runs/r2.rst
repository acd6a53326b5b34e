Run r2: routed layout with hold margin on the stream inputs
===========================================================

The RTL of commit ``e23755b`` again, with the flow of run r1 plus a hold
margin of 10 ps on the vertex and index inputs in the flow's timing session
(``flow/corners.tcl``), then ``signoff run signoff/vpc_top.toml`` on the
logic, timing, layout and decks groups and gate simulation.

========================= ========== ==========
Figure                    r1         r2
========================= ========== ==========
Placed cells              49,224     50,501
Setup slack               +53.6 ps   +53.9 ps
Hold slack, worst corner  -5.3 ps    +4.0 ps (FF)
clk insertion at SS       309.5 ps   309.0 ps
clk skew                  31.8 ps    35.3 ps
Port registers to mean    11.7 ps    12.6 ps
Router violations         0          0
Static IR drop            2.15%      2.04%
========================= ========== ==========

Slack, clocks, electrical, sdc, constrained, exceptions, placement, routing,
grid, macros, power, ir, equiv, rtl and lvs pass. Still failing:

::

    FAIL  drc         rule/M6.W.2: 53 of 'Max. vertical width of M6 : 640nm'
                      at (36.18, 71.28) ...
                      rule/V7.M7.EN.1: 8 of 'Min. enclosure of V7 by M7' at
                      (46.98, 113.70) ...
    FAIL  structure   unread_input: axi_bresp[0]
    FAIL  crossings   unlisted/func: 3020 crossings with no [[crossing]] entry
    FAIL  gatesim     test=draws, the latency fault of this RTL

The DRC markers come from the grid's stacked vias from M5 to M8, which leave
M6 pads of 0.054 x 1.536 um under the 1.6 um M8 straps; the via stacks of
``flow/pdn.tcl`` need to change. The deck ran on 62 of the die's 308 windows.
About 7,400 hold buffers were inserted, which puts the cell count above the
planned 48,000. The IR figure is fed from every M9 pin shape, not from bump
positions, so it is optimistic. The RTL of ``4ffa3b2`` has not been routed.
