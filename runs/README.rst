Runs
====

Each row is one run of the flow that decided something. Timing is at SS in
the functional mode, with ideal clocks before the clock tree. Area is the
standard-cell area without the SRAMs (7,022 um2). Records of the runs are in
this folder under the run's name.

========= ================= ================ ========= ========== ========== =========== ======== ===== ========= ========
Run       RTL commit        Stage reached    VRF_DEPTH WNS (ps)   TNS (ps)   Hold        Overflow DRC   Cells     Area um2
========= ================= ================ ========= ========== ========== =========== ======== ===== ========= ========
s1        ``e23755b``       synthesis        24,32,40  -41 (est.) n/a        n/a         n/a      n/a   37,913    6,188
p1        ``e23755b``       detail placement 32        -78.1      -569.7     n/a         0 (est.) n/a   41,377    n/a
p2        ``e23755b``       detail placement 32        -11.6      -17.0      n/a         0 (est.) n/a   41,450    n/a
p3        ``4ffa3b2``       detail placement 32        +10.5      0.0        n/a         0 (est.) n/a   41,071    n/a
r1        ``e23755b``       routed, GDS      32        +53.6      0.0        -5.3        0        n/a   49,224    8,142
r2        ``e23755b``       routed, GDS      32        +53.9      0.0        +4.0        0        61    50,501    n/a
r3        ``4ffa3b2``       routed, GDS      32        +23.6 (fl) 0.0        +10.3 (fl)  0        n/a   50,294    n/a
r4        ``a60c262``       sign-off         32        +37.9      0.0        +10.5       0        0     50,477    8,129
r5        ``a60c262``       sign-off         32        +37.9      0.0        +10.5       0        0     50,477    8,129
r6        ``a60c262``       sign-off         32        +30.6      0.0        +9.8        0        0     50,950    8,183
r7        ``a60c262``       sign-off         32        +30.6      0.0        +9.8        0        0     50,950    8,183
e1        ``a60c262``       ECO, no change   32        +18.0 (fl) 0.0        +7.9 (fl)   n/a      n/a   50,950    8,183
h1        ``a60c262``       routed           32        +17.1 (fl) 0.0        -1.9 (fl)   0        n/a   47,278    n/a
h2        ``a60c262``       routed           32        +19.1 (fl) 0.0        -16.9 (fl)  0        n/a   46,192    n/a
r8        ``a60c262``       sign-off         32        +30.9      0.0        +3.7        0        0     46,193    7,796
r9        ``a60c262``       sign-off         32        +30.9      0.0        +3.7        0        0     46,193    7,796
g1        ``a60c262``       sign-off, 1.1    32        +30.9      0.0        +5.4        0        0     46,193    7,796
r10       ``a60c262``       sign-off, both   32        +30.9      0.0        +5.4        0        0     46,193    7,796
r11       ``a60c262``       sign-off, both   32        +30.9      0.0        +5.4        0        0     46,193    7,796
t1        ``a60c262``       1.1 at 1.2 GHz   32        -82.7      -7,547.8   n/a         n/a      n/a   46,193    7,796
q1        ``a60c262``       sign-off, 1.2    32        +25.8      0.0        +5.9        0        0     46,760    7,819
q2        ``a60c262``       sign-off, 1.2    32        +25.8      0.0        +5.9        0        0     46,760    7,819
r12       ``a60c262``       stopped          32        +30.9      0.0        +5.4        0        0     46,193    7,796
r13       ``a60c262``       sign-off, all 3  32        +25.8      0.0        +5.9        0        0     46,760    7,819
h3        ``a60c262``       hold traced, 1.2 32        +16.5 (fl) 0.0        +5.9        0        0     46,760    7,819
c1        n/a               routed trial     n/a       n/a        n/a        n/a         0        0     2,700     n/a
u1        ``a60c262``       sign-off, 1.3    32        +30.0      0.0        +3.1        0        0     44,623    7,656
u2        ``a60c262``       sign-off, 1.3    32        +30.0      0.0        +5.0        0        0     44,627    7,656
r14       ``a60c262``       sign-off, all 3  32        +30.0      0.0        +5.0        0        0     44,627    7,656
k1 1066   ``a60c262`` + ECO ECO, sign-off    32        +30.5      0.0        +5.6        0        0     46,727    7,855
k1 1200   ``a60c262`` + ECO ECO, sign-off    32        +21.7      0.0        +5.0        0        0     n/a       n/a
k2 1200   ``a60c262`` + ECO ECO, sign-off    32        +20.1      0.0        +7.5        0        0     45,180    7,716
k3 1066   ``a60c262`` + ECO ECO, sign-off    32        +36.3      0.0        +3.2        0        0     46,766    7,858
k3 1200   ``a60c262`` + ECO ECO, sign-off    32        +27.0      0.0        +6.6        0        0     45,203    7,718
k4 1066   ``a60c262`` + ECO ECO, sign-off    32        n/a        n/a        +3.2        0        0     n/a       n/a
k4 1200   ``a60c262`` + ECO ECO, sign-off    32        +26.6      0.0        +7.5        0        0     45,198    7,717
k5 1066   ``a60c262`` + ECO ECO, sign-off    32        +36.3      0.0        +5.5        0        0     46,762    7,857
r15       ``a60c262`` + ECO sign-off, all 5  32        +36.3      0.0        +5.5        0        0     46,762    7,857
m1        ``a60c262`` + ECO routed, ECO fail 32        +29.3 (fl) 0.0        -7.4 (fl)   0        n/a   45,858    n/a
m2        ``a60c262`` + ECO compact, signoff 32        +7.0       0.0        +8.3        0        0     47,314    8,012
m3        ``a60c262`` + ECO compact, signoff 32        +71.0      0.0        +4.6        0        0     45,963    7,880
r16       ``a60c262`` + ECO sign-off, all 6  32        +71.0      0.0        +4.6        0        0     45,963    7,880
n1        ``a60c262`` + ECO routed, compact  32        +55.3 (fl) 0.0        +4.4 (fl)   0        n/a   43,701    n/a
n2        ``a60c262`` + ECO routed, compact  32        +6.9 (fl)  0.0        +4.5 (fl)   0        n/a   43,663    n/a
n3        ``a60c262`` + ECO routed, compact  32        +3.9 (fl)  0.0        +9.1 (fl)   0        n/a   43,944    n/a
n4        ``a60c262`` + ECO routed, compact  32        +52.6 (fl) 0.0        +3.1 (fl)   0        n/a   43,530    n/a
n5        ``a60c262`` + ECO compact, signoff 32        +49.0      0.0        +7.6        0        0     43,369    7,696
r17       ``a60c262`` + ECO sign-off, all 6  32        +49.0      0.0        +7.6        0        0     43,369    7,696
v1 1066   ``e0bfc94``       ECO stage        32        +32.3 (fl) 0.0        +3.6 (fl)   0        n/a   45,429    n/a
v1 1200   ``e0bfc94``       ECO stage        32        +24.2 (fl) 0.0        +9.3 (fl)   0        n/a   44,131    n/a
v1 comp.  ``e0bfc94``       ECO stage        32        +31.5 (fl) 0.0        +3.6 (fl)   0        n/a   43,610    n/a
v2 1066   ``036ab46``       sign-off, OPEN   32        +35.5      0.0        +0.4        0        0     46,037    7,792
v2 1200   ``036ab46``       sign-off, OPEN   32        +21.0      0.0        +6.0        0        0     43,909    7,620
v2 comp.  ``036ab46``       sign-off, OPEN   32        +28.8      0.0        +7.8        0        0     43,979    7,655
v3 1066   ``036ab46``       sign-off, OPEN   32        +35.4      0.0        +2.4        0        0     46,042    7,793
r18       ``d98e9c8``       sign-off, OPEN   32        +35.4      0.0        +2.4        0        0     46,042    7,793
========= ================= ================ ========= ========== ========== =========== ======== ===== ========= ========

t1 timed release 1.1's layout against the 1.2 GHz grade's constraints, with
the extraction of the layout and no change to it. q1 and q2 built the 1.2 GHz
grade (``GRADE=1200``). q1's sign-off failed on two faults of the grade's
configuration, and q2 passed with the same layout; their timing is at 0.833
ns. r12 and r13 built all three layouts from clean checkouts. r12's row is
its 1.066 GHz layouts, which passed; it built the grade wrongly and was
stopped. r13 is release 1.2's run, and its row is the grade's; its 1.066 GHz
rows are r11's. ``d3.rst`` records DRC draws of the grade's layout.

h3 traced the hold repair of release 1.2's grade layout, rebuilt, and
changed nothing. c1 is a small layout of the kit's delay cells alone, whose
DRC column is the router's. u1 and u2 built the grade of release 1.3;
u1's sign-off failed on hold at FF, and u2 raised the grade's ECO hold
margin. Both sign-offs failed ``rebuilt`` only, before the views were
refreshed. r14 is release 1.3's run, and its row is the grade's; its 1.066
GHz layouts are r11's byte for byte. ``d4.rst`` records DRC draws of
release 1.3's grade.

DRC and hold are not run before routing and the clock tree. For r1, r2 and
r4 to r9 the timing, hold, DRC and router figures are sign-off's after extraction,
and hold is the worst at any corner. (fl) marks the flow's own figure on
extracted routes. e1 ran the ECO stage on r7's layout, which it kept. h1 and
h2 restarted from r7's placement with the hold changes and stopped before the
ECO stage. r9 is release 1.0. g1 ran the power-grid ECO on a copy of r9's
build and signed off its layout, and r10 and r11 built release 1.1 from clean checkouts of commits
``0a44858`` and ``559e119`` (r11 is the release run), whose rows give the
figures of release 1.1's layout. DRC
counts the markers that sign-off judges, on its sample of windows; ``d1.rst``
and ``d2.rst`` record further draws of the layouts of releases 1.0 and 1.1. Overflow
is from the last global route, which placement runs discard. Cells exclude
taps and SRAMs.
The s1 cell count is at depth 32.

``d5.rst`` records DRC draws of release 1.4's ECO layouts. r15 is release
1.4's run, and its row is the 1.066 GHz ECO layout's; the 1.2 GHz ECO's is
k4's. Runs k1 to k5
built the small-triangle cull ECO (release 1.4) on the layouts
of releases 1.1 (``1066``) and 1.3 (``1200``), with the RTL patched by
``eco/small_cull/``; their rows are each grade's sign-off, and n/a marks a
figure that a stopped or replaced run left unread. Their records give the
faults that each run found and what the next changed.

Runs m1 to m3 built the compact derivative (``DERIVATIVE=compact``), a full
layout of the RTL patched by ``eco/small_cull/`` at 60% starting
utilization, each from a changed floorplan; m3's is release 1.5's layout.
m1 stopped in its ECO stage, and m2's sign-off failed on the port registers'
skew. r16 is release 1.5's run, and its row is the derivative's; ``d6.rst``
records DRC draws of the derivative.

Run h4 traced release 1.5's derivative and changed nothing. Runs n1 to n5
built the derivative of release 1.6 from its placement or clock tree on; n4's
row is before the trial of hold trimming on its ECO stage, and n5's layout is
release 1.6's.

r17 is release 1.6's run, and its row is the derivative's; ``d7.rst``
records DRC draws of release 1.6's derivative.

Run b1 ran two bench runs and no flow, so it has no row. It showed with
``make check-small-cull-reset-damaged`` that reset_compute and reset_both
fail on a copy of the patched RTL whose compute reset leaves ``small`` set.

Run b2 ran the bench in the simulator on the mended RTL and on copies
without each mend, and no flow, so it has no row. Runs v1 to v3 laid out the
three configurations of release 1.7 from one synthesized netlist of the
merged RTL (``comp.`` is the compact derivative). v1 stopped after the ECO
stage, when the pass-through's synchronizer was found to sample ``rst_n``
apart from the block's; v2 signed off all three with that fixed, and v3 the
1.066 GHz grade again with a hold margin of 9 ps. Their RTL commit is that
of the RTL and scripts they ran; v2's compact derivative and v3 ran later
scripts, which their records give. OPEN marks a sign-off whose only open
items are the latency miss in ``tb/pending``. r18 is release 1.7's run, and its row is the
1.066 GHz grade's; it built all three layouts byte for byte as v3 and v2.

``signoff.csv`` holds the main figures that ``signoff run ... --record``
wrote: under ``vpc_top`` those of run v3, under ``vpc_top_1200`` and
``vpc_top_compact`` those of run v2, each in place of the rows of the
configuration's earlier layout, and under ``vpc_top_grid``,
``vpc_top_small_cull`` and ``vpc_top_1200_small_cull`` those of runs g1, k5
and k4 (the configurations in ``eco/``, which run at commit ``89c528e``).
The sign-off command compares every later run of each configuration with
its rows.
