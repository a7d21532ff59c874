Release 3.1 signed off, with 3.0, 2.0 and 1.1 on the same commit
=================================================================

The lock now holds the testbench revised for gated memory clocks, so the test
and CI take the lock check again and the early sign-off runs are back in CI
(commit ``8b85690``). On that commit we ran the four release targets, each on
a fresh clone with an empty build folder and an empty HOME, the locked limits
beside it, and 8 threads for the flow and for sign-off. 3.1 and 3.0 ran side
by side, then 2.0 and 1.1.

============================  ==========  =====  ==========  ===================================
target                        start       exit   minutes     sign-off at the release bars
============================  ==========  =====  ==========  ===================================
``make release-3.1``          15:14       0      88          SIGNOFF PASS, 31 checks
``make release-3.0``          15:14       0      77          SIGNOFF PASS, 30 checks
``make release-2.0``          16:43       0      88          SIGNOFF PASS, 30 checks
``make release-1.1``          17:58       0      95          SIGNOFF PASS, 30 checks
============================  ==========  =====  ==========  ===================================

Each sign-off run passed the lock and the record with every figure equal to
``runs/signoff.csv``, and wrote the same figures as the runs that recorded
them. For 3.1::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 434 s
    PASS  power        4 of 4 items passed, 1559 s
    PASS  ir           2 of 2 items passed, 1817 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 371 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=708 bench_interval=5 synth_cells=57732 die_area_um2=21347
      core_area_um2=20095 cell_area_um2=9054.2 wire_length_um=3.6935e+05 power_mw=18.73
      period_ns=0.8889 setup_slack_ns=0.034436 hold_slack_ns=0.011699 ...
    SIGNOFF PASS iqc_compact_lp: 31 passed; not applicable: antenna, rebuilt, levels

For 3.0 and 2.0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iqc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 440 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iqc_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

For 1.1::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 532 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iqc_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed in each release: the clock tree at both corners, the
floorplan and routed checks, the stage table, port hold, scan shift, reset
from X, equivalence and the power gates, and for 3.1 also the memory gate
check on the RTL and the routed netlist, its self-test, the six bench faults,
the gate checks at SS and FF with their self-test, and the pin plan with its
self-test. 3.1's own checks read the figures of its README column again
(insertion 290.3 ps and skew 45.4 ps at SS, port hold 0 of 485 and 503 ports
under 15 ps, SLVT 6.6%). Each release wrote its views and ran its trial top
with 0 misses at SS, TT and FF and the grid on every M9 strap of both copies,
and the abstracts compared as before: 3.1's equal to 3.0's, 3.0's with the
same pins as 1.1's, the grade's and 1.1's equal to the 1.0 layout's::

    compare lef: equal, 4185 lines besides comments (.../views-compact/iqc.lef, .../views-compact-lp/iqc.lef)
    compare lef: same pins, 514 of them, with their supplies and obstructions
    compare lef: equal, 4187 lines besides comments (.../views/iqc.lef, .../views-1.1/iqc.lef)

The first run of ``make release-1.1`` started at 16:43 beside 2.0 and was
stopped at 17:02 by the machine's memory, with three sign-off runs at once on
it (this one, 2.0's and a run of 3.2): the kernel ended the sign-off process
(``Out of memory: Killed process ... (python3)``) after the lock, frozen,
slack, equivalence and crossing checks had passed, and the target exited 2.
Nothing in the project caused it. We added swap and ran the target again on a
fresh clone, as the table gives.
