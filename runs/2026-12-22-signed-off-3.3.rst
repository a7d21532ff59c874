Release 3.3 at the release bars, with its views
===============================================

``make release-3.3`` ran on commit ``2f49337``, whose RTL and flow are those of
the 3.3 layout (commit ``0257575``), on a machine whose build folder was empty
at the start. ``make compact-fo-gds`` (8 threads), ``make compact-lp-gds`` (4)
and ``make compact-gds`` (3) first built the three layouts side by side from
synthesis on, in about 10 minutes each; then ``make release-3.3`` ran, on 8
threads, from 18:26 to about 20:05:

* one whole ``signoff run --release signoff/iqc_compact_fo.toml``;
* the project's own checks (``make own-checks-compact-fo``);
* the views of 1.0, 1.1, 3.0, 3.1 and 3.3, each with its trial top, and the
  comparison of 3.3's abstract with 3.1's (``make views-compact-fo``).

The target exits 1, because the own checks fail on the routed check's two
listed misses; every other step passed.

The 3.3 layout was rebuilt exactly: the record check found all 18 figures
equal to those of run 2026-12-22-release-3.3::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  bench        16 of 16 items passed, 554 s
    PASS  coverage     5 of 5 items passed, 1128 s
    PASS  gatesim      24 of 24 items passed, 1560 s
    PASS  drc          3 of 3 items passed, 1568 s
    PASS  mutants      2 of 2 items passed, 1699 s
    PASS  power        4 of 4 items passed, 1730 s
    PASS  ir           2 of 2 items passed, 1850 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 480 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=708 bench_interval=5 synth_cells=63235 die_area_um2=21347
      core_area_um2=20095 cell_area_um2=10091 wire_length_um=4.0667e+05 power_mw=20.804
      period_ns=0.8889 setup_slack_ns=0.034234 hold_slack_ns=0.013134 ...
    SIGNOFF PASS iqc_compact_fo: 31 passed; not applicable: antenna, rebuilt, levels

The sign-off run took 31 minutes here, against 16 in run
2026-12-22-release-3.3 on another machine; its times above are this run's.
Mutant 96 (control, the identification loop's error-sign enable) survives as
before.

The own checks read as in run 2026-12-22-release-3.3, with the same two misses
of the routed check::

    FAIL  8915 registers drive at most 24 sinks through buffers and inverters, clock and
          scan enable apart: worst u_ident.model_tap[47]$_DFF_P_ with 67, 100 drive more
    FAIL  final utilization 75.92% of a 20095.0 um2 core (at most 75%)
    routed check self-test: 25 sinks fail and 24 pass, as they must
    insertion delay: 303.2 ps (limit 350.0)
    skew: 55.0 ps, latency 227.5 to 282.5 ps, mean 265.8 ps (limit 80.0)
    insertion delay: 185.2 ps (limit 350.0)
    skew: 45.1 ps, latency 127.7 to 172.8 ps, mean 158.9 ps (limit 80.0)
    pass  SLVT share 6.6% of 72111 logic cells (LVT 22.3%, RVT 71.2%; at most 28%), besides 686 spare cells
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

Scan shift and reset from X passed, the memory gate check passed in every run
on the 1.4 RTL and on the routed netlist, and the routed netlist is
EQUIVALENT to the 1.4 RTL (scan enable held at 0).

Views
-----

``scripts/write_views.tcl`` writes each corner's timing model in a session of
its own, with only that corner's libraries loaded, so the fast model does not
take the slow corner's clock-to-output. In 3.3's views the first clock-to-output
entry of ``tap_data[171]`` reads 370.6 ps in the slow model (with its 5%
derating), 257.6 ps in the typical one and 192.9 ps in the fast one (with its
5% derating down).

The trial top of 3.3 (an R0 and an MY copy read from the views alone) read 0
misses at SS, TT and FF, and its supply grid landed on all 8 VDD and 8 VSS M9
straps of both copies. The port figures of the top against the routed block::

    port timing: slow clk_core mean register latency 237.73 ps
    port timing: fast clk_core mean register latency 148.58 ps
    trial top: slow largest difference 10.63 ps, tolerance 5.0 ps (outputs 20.0 ps pessimistic)
    trial top: slow 0 misses
    trial top: typical 0 misses
    trial top: fast hold u_r0 tap output top    25.05 ps  block    31.08 ps  difference  -6.02 ps
    trial top: fast largest difference 6.91 ps, tolerance 5.0 ps (outputs 20.0 ps pessimistic)
    trial top: fast 0 misses
    trial grid: 0 misses

The outputs read up to 10.6 ps pessimistic at the top, inside the 20 ps allowed
for outputs; the inputs agree within 0.21 ps. 3.3's abstract is equal to
3.1's::

    compare lef: equal, 4185 lines besides comments (.../views-compact-lp/iqc.lef, .../views-compact-fo/iqc.lef)

The views of 1.0, 1.1, 3.0 and 3.1 written on the way read 0 misses in their
trial tops as well, and their abstracts compared as before (1.1's equal to the
1.0 layout's, 3.0's with the same pins as 1.1's, 3.1's equal to 3.0's).

3.1 and 3.0 were laid out here on 4 and 3 threads, not on 8. The 3.3 run reads
their routed layouts only for the frozen check (ports, pins, pin order and
outline) and for the gate checks' self-test, and their views' figures in this
run are not compared with their records.
