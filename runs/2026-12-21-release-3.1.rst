Release 3.1
===========

Release 3.1 of Lofoten-IQC, the compact derivative with gated memory clocks,
is commit ``2d53b85``. ``make release-3.1`` ran on a fresh clone of that
commit, with an empty build folder and an empty HOME and the locked limits
beside it, on 8 threads, beside ``make release-3.0``. It ran every step and
exited 2 after 54 minutes, because sign-off at the release bars failed on the
seven checks that run the testbench, which the release bars do not allow open.
It ran these steps:

* It patched and synthesized the 1.2 RTL and laid it out as the flow variant
  ``compact_lp`` to GDS, and laid out 3.0, whose routed layout the frozen
  check reads.
* It ran one whole ``signoff run --release signoff/iqc_compact_lp.toml``.
* It ran the stand-in run of the checks that run the testbench
  (``make stand-in-compact-lp``).
* It ran the project's own checks (``make own-checks-compact-lp``).
* It wrote the views of 1.0, 1.1, 3.0 and 3.1, ran the trial top on each, and
  compared 3.1's abstract with 3.0's (``make views-compact-lp``).

The layout is the one of run 2026-12-21-gated-memories, rebuilt exactly: the
record check found all 14 ``iqc_compact_lp`` figures equal. The testbench
stops every run at its second edge, as that run record says, and at the
release bars the pending rows count as failures::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 200 s
    PASS  record       14 of 14 items passed, 0 s
    FAIL  bench        0 of 12 items passed, 786 s
    figures: synth_cells=57732 die_area_um2=21347 core_area_um2=20095 cell_area_um2=9054.2
      wire_length_um=3.6935e+05 period_ns=0.8889 setup_slack_ns=0.034436 hold_slack_ns=0.011699 ...
    SIGNOFF FAIL iqc_compact_lp (not signed off): 23 passed; failed: bench, coverage, mutants,
      gatesim, power, ir, goals; not applicable: antenna, rebuilt, levels, faults

The stand-in run read the same figures as in the run record::

    PASS  power        4 of 4 items passed, 538 s
    PASS  ir           2 of 2 items passed, 635 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_update_cycles=708 bench_interval=5 ... power_mw=18.73 update_margin_cycles=12
    SIGNOFF PARTIAL iqc_compact_lp_probe (not signed off): 9 passed; not run: lock, design, ...

Every own check passed: the clock tree check at both corners, the floorplan
and routed checks, the stage table, port hold (0 ports under 15 ps in either
mode), scan shift (162,218 checks), reset from X on the RTL and the netlist,
equivalence with the 1.2 RTL, the memory gate check in every run on the RTL
and on the routed netlist, both memory gate mutants, the gate checks and their
self-test, and the pin plan with its self-test::

    memory-gate-selftest: PASS, the check failed on u_ref_gate held open
    memory-gate-closed-mutant: PASS, the bench failed on u_dac_gate closed for writes
    gate checks: 6 memory gates, SS, 0 misses
    gate checks: 6 memory gates, FF, 0 misses
    gate checks self-test: the 3.0 layout without memory gates fails, as it must

The trial tops of 1.0, 1.1, 3.0 and 3.1 each read 0 misses at SS, TT and FF,
and each grid landed on every M9 strap of both copies. 3.1's abstract is equal
to 3.0's::

    compare lef: equal, 4185 lines besides comments (.../views-compact/iqc.lef, .../views-compact-lp/iqc.lef)

Releases 3.0, 2.0 and 1.1 on the same commit
--------------------------------------------

``make release-3.0`` ran on a second fresh clone of ``2d53b85`` at the same
time and exited 0 after 40 minutes: SIGNOFF PASS for ``iqc_compact`` with 30
checks, the record 18 of 18 equal, the frozen check 1 of 1, every own check,
the trial tops with 0 misses and the abstracts as before.
``make release-2.0`` ran on a third fresh clone once 3.0 had finished its
sign-off and exited 0 after 38 minutes: SIGNOFF PASS for ``iqc_g1200`` with
30 checks, the frozen check 4 of 4, the record 18 of 18 equal (setup
+34.5 ps, hold +14.3 ps, 35.106 mW), every own check, the trial tops with 0
misses and the grade's abstract equal to 1.1's. ``make release-1.1`` ran on a
fourth fresh clone once 3.1 had finished its sign-off and exited 0 after 36
minutes: SIGNOFF PASS for ``iqc_1_1`` with 30 checks, the frozen check 8 of 8,
the record 18 of 18 equal, every own check, both trial tops with 0 misses and
the 1.1 abstract equal to the 1.0 layout's. All three read the changed clock
tree hooks, shift-mode hold pass and path summary scripts, whose changes take
effect only in ``compact_lp``, and rebuilt their layouts with every recorded
figure equal.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make release-3.1``
     - all of the release above, from a clean checkout
   * - ``make compact-lp-gds``
     - the 1.2 RTL (``make lp-rtl``), its synthesis, then the layout of the flow variant ``compact_lp`` to its GDS
   * - ``make signoff-compact-lp SIGNOFF_RUN_ARGS=--release``
     - 3.1's layout and 3.0's, one whole sign-off run of ``signoff/iqc_compact_lp.toml`` at the release bars, the stand-in run, then ``make own-checks-compact-lp``
   * - ``make views-compact-lp``
     - the views of 3.0 if missing (``make views-compact``), 3.1's views into ``build/views-compact-lp`` with their trial top, then ``make compare-lef`` against 3.0's abstract
