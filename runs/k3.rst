Run k3: setup repaired to the released worst slack
==================================================

Run k3 built both ECO layouts again at commit ``69b1de9`` with the stage
repairing setup to the released layout's worst setup slack on its own
extraction (19.0 ps at 1.066 GHz, 15.1 ps at 1.2 GHz), and ran ``make
signoff-small-cull SIGNOFF_FLAGS=--record`` on each grade. Repair buffered
the taps on the operand registers and sized new cells::

    setup repaired to 15.1 ps, the released worst setup slack, and hold to 9.0 ps
    ECO of vpc_top: small-triangle cull, 576 cells added (10 registers, 524 logic, 10 scan inverters, 32 by repair), 829 nets routed, no released cell moved, resized or removed

The 1.2 GHz layout passed every sign-off check but ``rebuilt``, and setup at
SS came back from run k2's +20.1 ps to +27.0 ps, on the same path. The
1.066 GHz layout gained setup (+36.3 ps against release 1.1's +30.9 ps), but
sign-off failed two of its figures::

    FAIL  electrical   11 of 13 items passed, 343 s
        fail slew/func/SS: 4 pins over; worst u_stream.u_drain.beat_low[14]$_DFF_P_/SI 0.3378 ns (at most 0.32), small_cull_cell0681/B 0.3347 ns (at most 0.32)
    FAIL  goals        9 of 10 items passed, 0 s
        fail hold_slack_func_FF_ns: 0.003169 (at least 0.0049)

Both faults were on new nets that the stage had judged within its limits.
The register ``u_cull.t3_max_x_before_center``, an SDFHx1, was stitched
after ``u_stream.u_drain.beat_low[7]`` 107.8 um away, because its chain was
one of the ten shortest and had no flop nearer, and it drove that wire and
its T4 logic (``small_cull_cell0681``) beside the slew limit. The hold miss
is the scan link from ``u_stream.u_compress.u_packer.pk_addr[0]`` into
``u_batch.small_cull[3]``, 17.8 um away on another clock leaf, which the
stage read at +3.66 ps against its margin of 3 ps. Sign-off read the
released paths' hold 1.5 ps above the stage (+5.4 against +3.9 ps), but this
new link 0.5 ps below it.

The stage now (run k4):

- repairs the new nets' slew and load with 10% of each limit kept in hand;
- pads the hold of every new end, the new registers' inputs, the pins that
  the new logic drives and the scan inputs that the new registers feed, to
  8 ps, or the grade's ECO margin where that is more, with a buffer or the
  grade's first delay cell in front of the end;
- pairs registers and chains nearest first within the chains that keep the
  balance, where k3 took the registers in table order.

================================= ==================== ==================== ====================
Figure, sign-off                  Release 1.1 / 1.3    k3, 1.066 GHz        k3, 1.2 GHz
================================= ==================== ==================== ====================
Setup, func SS                    +30.9 / +30.0 ps     +36.3 ps             +27.0 ps
Hold, FF                          +5.4 / +5.0 ps       +3.2 ps              +6.6 ps
Hold, SS                          +12.1 / +14.9 ps     +11.4 ps             +15.8 ps
Slew at SS                        within               4 pins over          within
Cells added                                            573                  576
Power at TT, workload, small = 1  56.9 / 61.01 mW      57.04 mW             61.13 mW
================================= ==================== ==================== ====================
