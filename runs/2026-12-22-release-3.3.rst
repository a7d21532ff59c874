Release 3.3: RTL 1.4 laid out in 3.2's outline
==============================================

Release 3.3 is RTL revision 1.4 (``eco/rtl-1.4.patch`` on the 1.3 RTL), laid
out as the flow variant ``compact_fo`` with every setting of 3.2. ``make
compact-fo-gds`` built the layout on 8 threads; ``signoff run -j 8 --record
signoff/iqc_compact_fo.toml`` then ran one whole sign-off run on it and wrote
the 16 rows of ``iqc_compact_fo`` into ``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 665 s
    PASS  gatesim      24 of 24 items passed, 725 s
    PASS  drc          3 of 3 items passed, 746 s
    PASS  power        4 of 4 items passed, 791 s
    PASS  mutants      2 of 2 items passed, 850 s
    PASS  ir           2 of 2 items passed, 859 s
    PASS  rtl          7 of 7 items passed, 952 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_update_cycles=708 bench_interval=5 synth_cells=63235 die_area_um2=21347
      core_area_um2=20095 cell_area_um2=10091 wire_length_um=4.0667e+05 power_mw=20.804
      period_ns=0.8889 setup_slack_ns=0.034234 hold_slack_ns=0.013134 ...
    SIGNOFF PASS iqc_compact_fo: 30 passed; not applicable: antenna, rebuilt, levels, record

An earlier whole run of ``make signoff-compact-fo`` on the same layout, on
another machine, read the same 16 figures.

The own checks (``make own-checks-compact-fo``) passed but for the routed
check, which fails on two items::

    FAIL  8915 registers drive at most 24 sinks through buffers and inverters, clock and
          scan enable apart: worst u_ident.model_tap[47]$_DFF_P_ with 67, 100 drive more
    pass  SLVT share 6.6% of 72111 logic cells (LVT 22.3%, RVT 71.2%; at most 28%), besides 686 spare cells
    FAIL  final utilization 75.92% of a 20095.0 um2 core (at most 75%)
    routed check self-test: 25 sinks fail and 24 pass, as they must
    update path stages: every stage met
    port hold: 485 ports timed in iqc_func.sdc, 0 under 15.0 ps
    port hold: 503 ports timed in iqc_shift.sdc, 0 under 15.0 ps
    insertion delay: 303.2 ps (limit 350.0)
    skew: 55.0 ps, latency 227.5 to 282.5 ps, mean 265.8 ps (limit 80.0)
    memory-gate-selftest: PASS, the check failed on u_ref_gate held open
    bench-fault-store-1.2: PASS, the bench failed with: BENCH FAIL: op 49 RESTORE: 1 strobes; expected 0 ...
    STORE CHECK PASS
    gate checks: 6 memory gates, SS, 0 misses
    gate checks: 6 memory gates, FF, 0 misses
    pin plan: 512 signal pins on their edge, band, order, layer and place

The scan shift and reset simulations passed, and the placed netlist is
equivalent to the 1.4 RTL. Global route ended with 19 gcell edges over the
reserve, one track each, none short of tracks; detailed routing ended clean.

The 100 registers over 24 sinks are 24 model-tap bits (up to 67), 64 filter
sample-operand bits (up to 28), 11 precompensator filtered-sample bits (up
to 34) and one configuration address bit (25). Two ways to copy those
operands were tried before this layout and dropped:

* operands stored as radix-4 Booth digits left 15 registers over 24 at
  placement, for about 3% more cell area;
* copies made by synthesis, down to 22 sinks, left 26 registers over 24
  (worst a second-level reset copy with 32), took the routed utilization to
  78.15%, failed three items of the floorplan check, dropped one copy from
  the scan chain, failed sign-off's check of the RTL's registers against the
  netlist, and were equivalent to the RTL only when the copies power up
  equal.

Counted the same way, the older routed layouts have: 1.0 288 registers over
24 (worst 629), 2.0 321 (632), 3.0 304 (626), 3.1 259 (635), 3.2 329 (608).

``make release-3.3``, with the views of 3.3, their trial top and the
comparison of the abstract with 3.1's, ran on the same RTL and flow in run
2026-12-22-signed-off-3.3.

.. image:: layout_compact_fo_small.png
   :width: 560
   :alt: release 3.3, routed
