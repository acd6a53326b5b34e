Runs r10 and r11: release 1.1 from clean checkouts
==================================================

Run r10 built commit ``0a44858`` and run r11 commit ``559e119`` (release
1.1), each a clean checkout with an empty build folder, with ``make signoff
THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--release``. Commit ``559e119`` differs from
``0a44858`` only in ``make ci``, whose second sign-off run now judges the
design as well as the lock, since a run that judges nothing fails where the
locked limits are absent.

Both runs built release 1.0's layout and the power-grid ECO's layout, and
ended in::

    signoff: exit 0, SIGNOFF PASS vpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: exit 0, SIGNOFF PASS vpc_top_grid: 31 passed; not applicable: antenna, levels, faults
    signoff: SIGNOFF PASS in both configurations and every own check passed

r11's release 1.1 figures match g1's recorded ones: setup +30.889 ps, hold
+5.41 ps, 56.933 mW, 419,860 um of wire. r11 took 2,155 s, with synthesis and
layout stages reused by content from r10; r10 took 57 minutes.
``make handoff`` ran inside both runs and built the views from
``grid_eco.odb`` (worst model slack at SS 19.1 ps setup, at FF 7.4 ps hold).
``make handoff-damaged``, ``make check-grid-eco-damaged`` and ``make
compare-views`` were not run again in r10 or r11; their results are those of
run g1 (``runs/g1.rst``).

``make ci`` passed on a clean clone of commit ``559e119`` with an empty HOME
in 312 s, with stages reused by content.
