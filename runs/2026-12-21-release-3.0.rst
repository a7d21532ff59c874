Release 3.0
===========

Release 3.0 of Lofoten-IQC, the compact derivative, is commit ``3d8b7e5``.
``make release-3.0`` ran on a fresh clone of that commit, with an empty build
folder and an empty HOME and the locked limits beside it, on 8 threads, and
exited 0 after 41 minutes, while ``make release-2.0`` ran beside it. It ran
these steps:

* It patched and synthesized the 1.1 RTL and laid it out as the flow variant
  ``compact`` to GDS, and laid out the 1.0 layout that the frozen check reads.
* It ran one whole ``signoff run --release signoff/iqc_compact.toml``.
* It ran the project's own checks on the derivative's layout (``make
  own-checks-compact``), the pin plan check and its self-test among them.
* It wrote the views of 1.0 and 1.1, then the derivative's, ran the trial top
  on each, and compared the derivative's abstract with 1.1's pin by pin
  (``make views-compact``).

The layout is the one of run 2026-12-21-compact, rebuilt exactly. Sign-off's
record check found all of ``runs/signoff.csv``'s ``iqc_compact`` figures equal,
the lock held the derivative's own limits file, and the frozen check held the
ports to the rebuilt 1.0 layout::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       1 of 1 items passed, 195 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=708 bench_interval=5 synth_cells=58517 die_area_um2=21347 core_area_um2=20095 cell_area_um2=9166.3 wire_length_um=3.7396e+05 power_mw=33.265 period_ns=0.8889 setup_slack_ns=0.035251 hold_slack_ns=0.014261 ...
    SIGNOFF PASS iqc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks read as in the run record: insertion 279.9 ps at SS and
176.5 ps at FF, skew 22.5 and 26.0 ps, SLVT 10.6%, final utilization 71.31%,
no port under 15 ps of hold in either mode, the scan shift and reset
simulations, ``power-gates`` on the RTL and the netlist, equivalence, and::

    pin plan: 512 signal pins on their edge, band, order, layer and place
    pin plan self-test: the swapped copy fails, as it must

The trial tops of 1.0, 1.1 and the derivative each read 0 misses at SS, TT and
FF, and each supply grid landed on all 16 M9 straps of both copies. The 1.0
and 1.1 abstracts were equal, and the derivative's against 1.1's::

    compare lef: outline 177.174 by 141.75 in base (.../views-1.1/iqc.lef), 163.35 by 130.68 in new (.../views-compact/iqc.lef)
    compare lef: signal pins: 512 with equal shapes, 510 placed elsewhere
    compare lef: same pins, 514 of them, with their supplies and obstructions

Releases 2.0 and 1.1 on the same commit
---------------------------------------

``make release-2.0`` ran on a second fresh clone of ``3d8b7e5`` at the same
time and exited 0 after 42 minutes: SIGNOFF PASS for ``iqc_g1200`` with 30
checks, the frozen check 4 of 4 against the 1.0 layout, the record 18 of 18
equal (setup +34.5 ps, hold +14.3 ps, 57,979 cells, 35.106 mW), every own
check, the trial tops with 0 misses and the grade's abstract equal to 1.1's.
``make release-1.1`` ran on a third fresh clone of ``3d8b7e5`` once the first
two had finished sign-off, and exited 0 after 37 minutes: SIGNOFF PASS for
``iqc_1_1`` with 30 checks, the frozen check 8 of 8 against the rebuilt 1.0
layout, the record 18 of 18 equal, every own check on the changed layout
(insertion 297.7 and 188.0 ps), both trial tops with 0 misses and the 1.1
abstract equal to the 1.0 layout's. Both runs read the new trial top and grid
scripts, whose strap figures follow the outline, and found the same straps as
before on the 1.0 outline.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make release-3.0``
     - all of the release above, from a clean checkout
   * - ``make compact-gds``
     - the patched RTL (``make eco-rtl``), its synthesis, then the layout of the flow variant ``compact`` to its GDS
   * - ``make signoff-compact SIGNOFF_RUN_ARGS=--release``
     - the derivative's layout and the 1.0 layout, one whole sign-off run of ``signoff/iqc_compact.toml`` at the release bars, then ``make own-checks-compact``
   * - ``make views-compact``
     - the views of 1.1 if missing (``make views-1.1``), the derivative's views into ``build/views-compact`` with their trial top, then ``make compare-lef`` with ``--same-pins`` against 1.1

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``flow/compact.mk``
     - the derivative's flow settings: outline, pin plan, keep-outs, memory places, spare grid and placement hook
   * - ``flow/pin_plan.toml``, ``flow/pin_plan.tcl``
     - the pin plan, and its 512 ``place_pin`` commands written by ``scripts/pin_plan.py`` (``make pin-plan``)
   * - ``flow/macro_place_compact.tcl``
     - the memory places and orientations of the derivative
   * - ``flow/place_repair_compact.tcl``
     - the placement repair, with missing input buffers put back
   * - ``grade/compact.mk``
     - the make targets of the derivative
   * - ``signoff/iqc_compact.toml``, ``signoff/iqc_compact.limits.toml``
     - the sign-off configuration of the derivative and its locked limits
   * - ``runs/signoff.csv``
     - the recorded figures, rows ``iqc_compact`` for the derivative
   * - ``runs/update_path_compact.rst``
     - the stage table of the derivative's layout

Not run or not checked
----------------------

The release ran DRC on sign-off's sample of windows, and power, IR drop and
the memory paths rest on typical-only SRAM views, as in the run record. The
DSP top has not read the views.
