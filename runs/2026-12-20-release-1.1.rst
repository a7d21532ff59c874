Release 1.1
===========

Release 1.1 of Lofoten-IQC is commit ``b15e8bf``. ``make release-1.1`` ran on a
fresh clone of that commit with an empty build folder and an empty HOME, on 8
cores, and exited 0 after 30 minutes. It ran these steps:

* It rebuilt synthesis, layout and GDS of 1.0 from the 1.0 sources.
* It applied the 1.1 RTL patch to a copy, synthesized it, and made the
  metal-only change on the routed 1.0 database (``make eco-gds``).
* It ran one whole ``signoff run --release signoff/iqc_1_1.toml``.
* It ran the project's own checks on the changed layout (``make
  own-checks-1.1``).
* It wrote the views of the 1.0 and of the 1.1 layout, ran the trial top on
  each, and compared the two abstracts (``make views-1.1``).

The changed layout is the one of run 2026-12-20-eco-1.1, rebuilt exactly.
Sign-off's record check found all of ``runs/signoff.csv``'s ``iqc_1_1``
figures equal, and the frozen check held the base layers, ports, pins, pin
order, outline, clock tree and the M8 and M9 layers to the rebuilt 1.0 layout::

    PASS  frozen       8 of 8 items passed, 126 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=708 bench_interval=5 synth_cells=58517 die_area_um2=25114 core_area_um2=23755 cell_area_um2=9165.9 wire_length_um=3.9193e+05 power_mw=33.38 period_ns=0.8889 setup_slack_ns=0.035572 hold_slack_ns=0.01342 ...
    SIGNOFF PASS iqc_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which has no copy of the
locked limits beside it. The whole run in the working checkout (run
2026-12-20-eco-1.1) compared the lock and passed it.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make release-1.1``
     - all of the release below, from a clean checkout
   * - ``make eco-gds``
     - the 1.0 layout (``make gds``), then ``eco/metal_eco.tcl`` on its final database, then the final report and GDS of the flow variant ``eco_1_1``
   * - ``make eco-synth``
     - synthesis of the patched RTL, the netlist that sign-off's equivalence check reads
   * - ``make signoff-1.1 SIGNOFF_RUN_ARGS=--release``
     - one whole sign-off run of ``signoff/iqc_1_1.toml`` at the release bars, then ``make own-checks-1.1``
   * - ``make views-1.1``
     - the views of 1.0 into ``build/views`` and of 1.1 into ``build/views-1.1``, each with its trial top, then ``make compare-lef``

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``eco/rtl-1.1.patch``
     - the RTL change, applied to a copy of ``rtl/`` in ``build/eco/1.1/rtl``
   * - ``eco/design-1.1.json``
     - the design description of 1.1: the patched RTL, and the bench runs with ``+power_rules=1.1``
   * - ``eco/metal_eco.tcl``
     - the metal-only change on the routed 1.0 database
   * - ``eco/eco.mk``
     - the make targets of 1.1
   * - ``signoff/iqc_1_1.toml``
     - the sign-off configuration of 1.1, with the same locked limits and a ``[frozen]`` table
   * - ``runs/signoff.csv``
     - the recorded figures, rows ``iqc`` for 1.0 and ``iqc_1_1`` for 1.1
   * - ``runs/update_path_1.1.rst``
     - the stage table of the changed layout

Identifying figures
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spare cells in use
     - 9 of 612: ``spare_x7y3_nand2_0``, ``_nand2_1``, ``_nor2_0``, ``_aoi21_0``; ``spare_x4y3_ao21_0``, ``_nor2_0``, ``_inv_1``, ``_aoi21_0``, ``_ao22_0``
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets routed again
     - 29, on M1 to M7 and the vias V1 to V6
   * - setup slack SS, hold slack FF
     - +35.6 ps, +13.4 ps
   * - power on the workload (estimate)
     - 33.38 mW
   * - synthesized cells of the 1.1 RTL
     - 58,517

Own checks on the changed layout
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree
     - insertion 297.7 ps SS and 188.0 ps FF, skew 36.9 ps and 32.3 ps, within limits
   * - routed check
     - fanout, SLVT share, chains and spares passed, with 9 spares in use by the change and 603 free
   * - update-path stage table
     - every stage met, latency unchanged (``runs/update_path_1.1.rst``, written equal to the one of run 2026-12-20-eco-1.1)
   * - port hold
     - 485 ports in the functional mode and 503 in the shift mode, none under 15 ps
   * - scan shift
     - 162,218 checks passed
   * - reset from X
     - RTL and synthesized netlist of 1.1 passed
   * - power rules of the clock gates, 1.1 rules
     - 12 of 12 runs on the 1.1 RTL and 12 of 12 on the changed netlist
   * - equivalence of the final netlist and the 1.1 RTL
     - EQUIVALENT

Views and the trial top
-----------------------

Both trial tops, on the 1.0 and on the 1.1 views, passed with the same
figures as in release 1.0::

    trial top: slow largest difference 16.25 ps, tolerance 5.0 ps (outputs 20.0 ps pessimistic)
    trial top: slow 0 misses
    trial top: typical 0 misses
    trial top: fast largest difference 8.26 ps, tolerance 5.0 ps (outputs 20.0 ps pessimistic)
    trial top: fast 0 misses
    trial grid: 0 DRC violations with the grid
    trial grid: 0 misses
    compare lef: equal, 4187 lines besides comments (build/views/iqc.lef, build/views-1.1/iqc.lef)

The abstract of 1.1 therefore equals the one that this checkout writes for the
1.0 layout. Against the abstract delivered with release 1.0 it differs in two
lines, ``LAYER M8 EXCEPTPGNET ;`` and ``LAYER M9 EXCEPTPGNET ;`` in the
obstructions (run 2026-12-20-views-1.1). The views of 1.1, from
``manifest.rst`` of the release run:

.. list-table::
   :header-rows: 1

   * - file
     - made by
     - bytes
     - sha256 (first 12)
     - figures
   * - ``iqc.gds``
     - make views (copy of the flow's merged GDS)
     - 82,399,628
     - 425dcd5d007b
     - GDSII stream
   * - ``iqc.lef``
     - make views (scripts/write_views.tcl, slow corner)
     - 79,734
     - 7c9e4b2a5a83
     - outline 177.174 by 141.75 um, 512 signal pins and 2 supply pins
   * - ``iqc_slow.lib``
     - make views (scripts/write_views.tcl)
     - 1,372,554
     - 01f876ea6050
     - cell iqc, 512 pins, 996 timing groups
   * - ``iqc_typical.lib``
     - make views (scripts/write_views.tcl)
     - 1,376,627
     - 9ee29f87760e
     - cell iqc, 512 pins, 996 timing groups
   * - ``iqc_fast.lib``
     - make views (scripts/write_views.tcl)
     - 1,373,389
     - 520a77b4482e
     - cell iqc, 512 pins, 996 timing groups
   * - ``iqc.v``
     - make views (scripts/write_views.tcl, slow corner)
     - 10,961,341
     - d7ab33ce9666
     - module iqc, 68231 instances besides 63600 filler and tap cells
   * - ``iqc.spef``
     - make views (copy of the flow's extraction)
     - 66,417,908
     - e93fd10b980f
     - 68316 nets
   * - ``iqc_func.sdc``
     - make views (copy of constraints/)
     - 4,522
     - 5c4a51289680
     - clocks clk_core, clk_mgmt
   * - ``iqc_shift.sdc``
     - make views (copy of constraints/)
     - 3,044
     - fd2fed1a9b9b
     - clocks clk_core, clk_mgmt

Release 1.0 from the same checkout
----------------------------------

``make release`` on a fresh clone of commit ``c22b340``, with an empty build
folder and HOME, rebuilt the 1.0 layout and passed its release run, the own
checks and the trial top, in 20 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iqc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

What stays open
---------------

* The DSP top level has not taken the views (exit criterion 3), which lies
  outside this repository.
* Sign-off charges the memories per clock edge and not per access (run
  2026-12-20-eco-1.1), so its power figure carries only the loop gates' saving
  and not the banks'. The power, IR drop and memory paths remain estimates on
  typical-only SRAM views.
* Mutant 21 of the ``--seed 2`` draw (the identification gate held open) is
  still caught only by the project's ``power-gates`` check.
* A bench variant failed the stream check after a short core reset. It was
  found after this release to be a race in the bench, between a request word
  and a coinciding ``clk_mgmt`` edge, not a fault of the RTL, and the bench
  was fixed in a later commit without changing any of the twelve runs (run
  2026-12-20-bench-1.1).
* Clock skew 36.9 ps at SS, DRC on 54 of 270 windows, and pins that may move
  between full layouts stay as in 1.0.
