Release 1.0
===========

Release 1.0 of Lofoten-IQC is commit ``f8ff0df``. ``make release`` ran on a fresh
clone of that commit with an empty build folder and an empty HOME, on 8 cores,
and exited 0 after 18 minutes. It rebuilt synthesis, layout and GDS, ran one
whole ``signoff run --release`` (the release bars, with nothing open), ran the
project's own checks on the same layout, and wrote the hand-off views, which the
trial top then read. The layout is the one of the closure run, rebuilt exactly:
sign-off's record check found all 18 figures of ``runs/signoff.csv`` equal, and
``runs/update_path.rst`` came out unchanged. Sign-off refuses to write the
record in a release run, so the recorded figures are those of the closure run
that the release repeated.

::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=708 bench_interval=5 synth_cells=58322 die_area_um2=25114 core_area_um2=23755 cell_area_um2=9165.9 wire_length_um=3.917e+05 power_mw=33.539 period_ns=0.8889 setup_slack_ns=0.035573 hold_slack_ns=0.01342 ...
    SIGNOFF PASS iqc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which has no copy of the
locked limits beside it. A release run on the same layout in the working
checkout, where the lock is compared, passed 29 checks.

Own checks on the release layout
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree
     - insertion 297.7 ps SS and 188.0 ps FF, skew 36.9 ps and 32.3 ps, within limits
   * - routed check
     - register fanout within 24, SLVT 9.6% of 67,511 logic cells besides 714 spare cells, chains as reported, spares unchanged
   * - update-path stage table
     - every stage met (``runs/update_path.rst``, unchanged)
   * - port hold
     - 485 ports in the functional mode and 503 in the shift mode, none under 15 ps
   * - scan shift
     - 162,218 checks passed
   * - reset from X
     - RTL and synthesized netlist passed
   * - power rules of the clock gates
     - 12 of 12 runs
   * - equivalence of the final netlist and the RTL
     - EQUIVALENT

Views and the trial top
-----------------------

``make views`` wrote the views below and then ran the trial top on them. Both
copies (R0 and MY) had 512 of 512 signal pins on their edges, each model had
705 arcs from a clock, and the port timing agreed with the routed block within
0.2 ps on the inputs and read 6 to 16 ps pessimistic on the outputs (clock
reconvergence, see the trial-top record)::

    trial top: slow largest difference 16.25 ps, tolerance 5.0 ps (outputs 20.0 ps pessimistic)
    trial top: slow 0 misses
    trial top: typical 0 misses
    trial top: fast largest difference 8.26 ps, tolerance 5.0 ps (outputs 20.0 ps pessimistic)
    trial top: fast 0 misses

The table of views is the ``manifest.rst`` that ``make views`` writes into the
views folder with ``scripts/view_manifest.py``, copied here from the release
run. That script fails on a missing or empty view, as it did on a folder
holding only the LEF.

.. list-table::
   :header-rows: 1

   * - file
     - made by
     - bytes
     - sha256 (first 12)
     - figures
   * - ``iqc.gds``
     - make views (copy of the flow's merged GDS)
     - 82,386,804
     - ae6606df9630
     - GDSII stream
   * - ``iqc.lef``
     - make views (scripts/write_views.tcl, slow corner)
     - 79,710
     - fb71f93af28c
     - outline 177.174 by 141.75 um, 512 signal pins and 2 supply pins
   * - ``iqc_slow.lib``
     - make views (scripts/write_views.tcl)
     - 1,372,622
     - 04a310167a58
     - cell iqc, 512 pins, 996 timing groups
   * - ``iqc_typical.lib``
     - make views (scripts/write_views.tcl)
     - 1,376,713
     - e1d9f5c3564a
     - cell iqc, 512 pins, 996 timing groups
   * - ``iqc_fast.lib``
     - make views (scripts/write_views.tcl)
     - 1,373,450
     - 75e68b29cc16
     - cell iqc, 512 pins, 996 timing groups
   * - ``iqc.v``
     - make views (scripts/write_views.tcl, slow corner)
     - 10,961,051
     - cb69502a01cf
     - module iqc, 68231 instances besides 63600 filler and tap cells
   * - ``iqc.spef``
     - make views (copy of the flow's extraction)
     - 66,384,541
     - 2ab11d5cb0e4
     - 68307 nets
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

The SDC files are the block's own; ``views.sdc``, from which the models are
written, is the functional SDC without the clock ports' driving cell.

What stays open
---------------

* The DSP top level has not taken the views (exit criterion 3), which lies
  outside this repository.
* Clock skew over every sink is 36.9 ps at SS (limit 80), from the memories'
  clocks.
* Mutant 21 of the ``--seed 2`` draw (the identification gate held open) is
  caught only by the project's ``power-gates`` check.
* The RTL does two things beyond the power rules (loop gates open while the tap
  unit works, filter writes of unused slots), counted and reported by the bench.
* DRC ran on 54 of 270 windows, the memories are black boxes, and power, IR drop
  and memory paths are estimates on typical-only SRAM views.
* The signal pins can move within their spans between layouts; the LEF of this
  release is the one to floorplan against.
