Release 2.0
===========

Release 2.0 of Lofoten-IQC, the 1.2 GHz speed grade, is commit ``56df2b0``.
``make release-2.0`` ran on a fresh clone of that commit, with an empty build
folder and an empty HOME and the locked limits beside it, on 8 threads, and
exited 0 after 34 minutes. It ran these steps:

* It patched and synthesized the 1.1 RTL at 833.3 ps and laid it out as the
  flow variant ``g1200`` to GDS, and laid out the 1.0 layout that the frozen
  check reads.
* It ran one whole ``signoff run --release signoff/iqc_g1200.toml``.
* It ran the project's own checks on the grade's layout (``make
  own-checks-g1200``).
* It wrote the views of 1.0 and 1.1, then the grade's, ran the trial top on
  each, and compared the grade's abstract with 1.1's (``make views-g1200``).

The layout is the one of run 2026-12-20-g1200, rebuilt exactly. Sign-off's
record check found all of ``runs/signoff.csv``'s ``iqc_g1200`` figures equal,
and the frozen check held the ports, pins, pin order and outline to the
rebuilt 1.0 layout::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 133 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=708 bench_interval=5 synth_cells=57979 die_area_um2=25114 core_area_um2=23755 cell_area_um2=9171.6 wire_length_um=3.9325e+05 power_mw=35.106 period_ns=0.8333 setup_slack_ns=0.034466 hold_slack_ns=0.014257 ...
    SIGNOFF PASS iqc_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make release-2.0``
     - all of the release below, from a clean checkout
   * - ``make g1200-gds``
     - the patched RTL (``make eco-rtl``), synthesis at 833.3 ps, then the layout of the flow variant ``g1200`` to its GDS
   * - ``make signoff-g1200 SIGNOFF_RUN_ARGS=--release``
     - the grade's layout and the 1.0 layout, one whole sign-off run of ``signoff/iqc_g1200.toml`` at the release bars, then ``make own-checks-g1200``
   * - ``make views-g1200``
     - the views of 1.1 if missing (``make views-1.1``), the grade's views into ``build/views-g1200`` with their trial top, then ``make compare-lef`` against 1.1

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``flow/g1200.mk``
     - the grade's flow settings: the core period and the pin list
   * - ``flow/pin_places.tcl``
     - the 512 signal pins of the routed 1.0 layout, written by ``scripts/pin_places.py`` (``make pin-places``)
   * - ``constraints/iqc_func.sdc``
     - the functional SDC, with the core period from ``IQC_CORE_PERIOD`` (888.9 ps when unset)
   * - ``grade/design-g1200.json``
     - the design description of the grade: the patched RTL, the clock at 0.8333 ns, and the twelve bench runs of 1.1 with ``+period_ns=0.8333``
   * - ``grade/g1200.mk``
     - the make targets of the grade
   * - ``signoff/iqc_g1200.toml``
     - the sign-off configuration of the grade, with the same locked limits, the period as a mode variable and a ``[frozen]`` table
   * - ``runs/signoff.csv``
     - the recorded figures, rows ``iqc_g1200`` for the grade
   * - ``runs/update_path_g1200.rst``
     - the stage table of the grade's layout

Identifying figures
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - period of ``clk_core``
     - 833.3 ps
   * - setup slack SS, hold slack FF
     - +34.5 ps, +14.3 ps
   * - power on the workload (estimate)
     - 35.11 mW, 24.85 mW of it in the memories
   * - static IR drop, worst rail (estimate)
     - 2.68%
   * - SLVT and LVT share of logic cells
     - 8.9% and 27.0%
   * - synthesized cells of the 1.1 RTL at 833.3 ps
     - 57,979

Own checks on the grade's layout
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree
     - insertion 292.0 ps SS and 180.6 ps FF, skew 24.5 ps and 21.7 ps, within limits
   * - floorplan and routed checks
     - passed: fanout at most 24, SLVT 8.9%, 8 chains of 7,245 flops, all 714 spares kept
   * - update-path stage table
     - every stage met, latency 17 cycles (``runs/update_path_g1200.rst``, written equal to the one of run 2026-12-20-g1200)
   * - port hold
     - 485 ports in the functional mode and 503 in the shift mode, none under 15 ps
   * - scan shift, reset from X
     - passed
   * - power rules of the clock gates
     - 12 of 12 runs on the 1.1 RTL and 12 of 12 on the grade's netlist, at 0.8333 ns
   * - equivalence of the final netlist and the synthesized one
     - EQUIVALENT

Views and the trial top
-----------------------

The trial top on the grade's views passed, and so did those on the 1.0 and 1.1
views that the target wrote first::

    trial top: slow largest difference 9.92 ps, tolerance 5.0 ps (outputs 20.0 ps pessimistic)
    trial top: slow 0 misses
    trial top: typical 0 misses
    trial top: fast largest difference 6.29 ps, tolerance 5.0 ps (outputs 20.0 ps pessimistic)
    trial top: fast 0 misses
    trial grid: 0 DRC violations with the grid
    trial grid: 0 misses
    compare lef: equal, 4187 lines besides comments (build/views-1.1/iqc.lef, build/views-g1200/iqc.lef)

The grade's abstract is byte for byte the one of 1.1 (``iqc.lef``, 79,734
bytes, sha256 beginning ``7c9e4b2a5a83`` in both manifests). Its views, from
``manifest.rst`` of the release run:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - sha256 (first 12)
     - figures
   * - ``iqc.gds``
     - 83,049,384
     - 1a366f29b2c6
     - GDSII stream
   * - ``iqc.lef``
     - 79,734
     - 7c9e4b2a5a83
     - outline 177.174 by 141.75 um, 512 signal pins and 2 supply pins
   * - ``iqc_slow.lib``
     - 1,344,331
     - 3f4aaf39b810
     - cell iqc, 512 pins, 996 timing groups
   * - ``iqc_typical.lib``
     - 1,345,084
     - adf29c6eccdf
     - cell iqc, 512 pins, 996 timing groups
   * - ``iqc_fast.lib``
     - 1,341,907
     - 04c5367dbacc
     - cell iqc, 512 pins, 996 timing groups
   * - ``iqc.v``
     - 10,913,869
     - e28a46434123
     - module iqc, 67822 instances besides 63510 filler and tap cells
   * - ``iqc.spef``
     - 65,702,059
     - cda7ca80ddac
     - 67898 nets
   * - ``iqc_func.sdc``
     - 4,753
     - 4c135cf27553
     - clocks clk_core, clk_mgmt, with ``set core_period 833.3``
   * - ``iqc_shift.sdc``
     - 3,044
     - fd2fed1a9b9b
     - clocks clk_core, clk_mgmt

Release 1.1 from the same commit
--------------------------------

``make release-1.1`` on a second fresh clone of ``56df2b0``, with an empty
build folder and HOME, passed in 30 minutes, with every recorded 1.1 figure
equal. The shared flow scripts changed for the grade (the period variable of
the SDC, the flow variant, the stage list in a file of its own), and the 1.0
and 1.1 layouts came out as before::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 170 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=33.38 period_ns=0.8889 setup_slack_ns=0.035572 hold_slack_ns=0.01342 ...
    SIGNOFF PASS iqc_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    compare lef: equal, 4187 lines besides comments (build/views/iqc.lef, build/views-1.1/iqc.lef)

The own checks on the 1.1 layout and both trial tops passed as in release 1.1.
The views' ``iqc_func.sdc`` now states ``set core_period 888.9`` where the
1.1 views carried the literal period, which is the same constraint.
``make release`` (1.0) ran on a fresh clone of ``1139a82``, which adds only
records to ``56df2b0``, and passed in 18 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What stays open
---------------

* The DSP top level has not taken the grade's views, which lies outside this
  repository.
* The power, IR drop and memory paths rest on typical-only memory views. The
  memories' power grows with the clock, because their views charge every edge.
* Mutant 21 of the ``--seed 2`` draw (the identification gate held open) is
  caught only by the project's ``power-gates`` check, on the grade as on 1.1.
* DRC on sign-off's sample of windows, register-to-register hold at +14.3 ps,
  and the reset edge against the stream check not swept, all as in 1.1.
