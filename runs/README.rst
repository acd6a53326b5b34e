Runs
====

Each row is one run of the flow that decided something. Timing is at SS in
the functional mode, with ideal clocks before the clock tree. Area is the
standard-cell area without the SRAMs (7,022 um2). Records of the runs are in
this folder under the run's name.

===== ================= ================ ============= ========== ========== ====== ======== ========= ========
Run   RTL commit        Stage reached    VRF_DEPTH     WNS (ps)   TNS (ps)   Hold   Overflow Cells     Area um2
===== ================= ================ ============= ========== ========== ====== ======== ========= ========
s1    ``e23755b``       synthesis        24, 32, 40    -41 (est.) n/a        n/a    n/a      37,913    6,188
p1    ``e23755b``       detail placement 32            -78.1      -569.7     n/a    0 (est.) 41,377    n/a
p2    ``e23755b``       detail placement 32            -11.6      -17.0      n/a    0 (est.) 41,450    n/a
p3    ``4ffa3b2``       detail placement 32            +10.5      0.0        n/a    0 (est.) 41,071    n/a
r1    ``e23755b``       routed, GDS      32            +53.6      0.0        -5.3   0        49,224    8,142
r2    ``e23755b``       routed, GDS      32            +53.9      0.0        +4.0   0        50,501    n/a
===== ================= ================ ============= ========== ========== ====== ======== ========= ========

DRC and hold are not run before routing and the clock tree. For r1 the
timing, hold and router violations are sign-off's figures after extraction;
hold is the worst at any corner. Overflow is from a
global route that is discarded after placement. Cells exclude taps and SRAMs.
The s1 cell count is at depth 32.
