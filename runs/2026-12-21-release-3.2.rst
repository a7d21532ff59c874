Release 3.2
===========

Release 3.2 of Lofoten-IQC, the 1.3 RTL with the word check of the tap store
laid out with every setting of 3.1, is commit ``4cd59f1``. ``make release-3.2``
ran on a fresh clone of that commit, with an empty build folder and an empty
HOME and the locked limits beside it, on 8 threads, and exited 0 after 115
minutes. It ran these steps:

* It patched the RTL to 1.3, synthesized it and laid it out as the flow
  variant ``compact_sc`` to GDS, and laid out 3.1 and 3.0, whose routed
  layouts the frozen check and the gate checks' self-test read.
* It ran one whole ``signoff run --release signoff/iqc_compact_sc.toml``.
* It ran the project's own checks (``make own-checks-compact-sc``).
* It wrote the views of 1.0, 1.1, 3.0, 3.1 and 3.2, ran the trial top on each,
  and compared 3.2's abstract with 3.1's (``make views-compact-sc``).

The layout is the one of run 2026-12-21-store-check, rebuilt exactly: the
record check found every figure equal::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 311 s
    PASS  coverage     5 of 5 items passed, 1062 s
    PASS  power        4 of 4 items passed, 1351 s
    PASS  ir           2 of 2 items passed, 1594 s
    PASS  mutants      2 of 2 items passed, 1914 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 713 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=708 bench_interval=5 synth_cells=58312 die_area_um2=21347
      core_area_um2=20095 cell_area_um2=9089 wire_length_um=3.713e+05 power_mw=18.753
      period_ns=0.8889 setup_slack_ns=0.037438 hold_slack_ns=0.012732 ...
    SIGNOFF PASS iqc_compact_sc: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed, the gate checks' self-test on the 3.0 layout among
them::

    insertion delay: 281.1 ps (limit 350.0)
    skew: 35.0 ps, latency 225.4 to 260.4 ps, mean 250.7 ps (limit 80.0)
    pass  SLVT share 8.0% of 65645 logic cells (LVT 24.4%, RVT 67.6%; at most 28%), besides 686 spare cells
    update path stages: every stage met
    port hold: 485 ports timed in iqc_func.sdc, 0 under 15.0 ps
    port hold: 503 ports timed in iqc_shift.sdc, 0 under 15.0 ps
    memory-gate-selftest: PASS, the check failed on u_ref_gate held open
    bench-fault-store-1.2: PASS, the bench failed with: BENCH FAIL: op 49 RESTORE: 1 strobes; expected 0 ...
    STORE CHECK PASS
    store-check-unit-selftest: the check without accumulator bit 23 fails, as it must
    gate checks: 6 memory gates, SS, 0 misses
    gate checks: 6 memory gates, FF, 0 misses
    gate checks self-test: the 3.0 layout without memory gates fails, as it must
    pin plan: 512 signal pins on their edge, band, order, layer and place

The scan shift, reset from X, equivalence with the 1.3 RTL, the memory gate
check in every run on the RTL and on the routed netlist, and the other bench
faults passed as in run 2026-12-21-store-check. The trial tops of 1.0, 1.1,
3.0, 3.1 and 3.2 read 0 misses at SS, TT and FF, and 3.2's abstract is equal
to 3.1's::

    compare lef: equal, 4185 lines besides comments (.../views-compact-lp/iqc.lef, .../views-compact-sc/iqc.lef)

Releases 3.1, 3.0, 2.0 and 1.1 on the same commit
-------------------------------------------------

On ``4cd59f1`` the four older release targets ran again, each on its own
fresh clone with an empty build folder and HOME, as memory allowed beside the
3.2 run. Each ended SIGNOFF PASS at the release bars with the lock and the
record 18 of 18 equal, passed every own check, and wrote its views, whose
trial tops read 0 misses and whose abstracts compared as before (3.1's equal
to 3.0's, 3.0's with the same pins as 1.1's, the grade's and 1.1's equal to
the 1.0 layout's). 3.1's own checks now include ``bench-fault-store-1.2``,
which passed.

============================  ==========  =====  ==========  ===================================
target                        start       exit   minutes     sign-off at the release bars
============================  ==========  =====  ==========  ===================================
``make release-3.2``          17:31       0      115         SIGNOFF PASS, 31 checks
``make release-3.1``          17:59       0      116         SIGNOFF PASS, 31 checks
``make release-3.0``          18:25       0      91          SIGNOFF PASS, 30 checks
``make release-2.0``          19:04       0      81          SIGNOFF PASS, 30 checks
``make release-1.1``          19:25       0      75          SIGNOFF PASS, 30 checks
============================  ==========  =====  ==========  ===================================

The runs overlapped, up to five at a time on 15 cores with a swap file beside
the 47 GB of memory, so their times are longer than on a free machine.
