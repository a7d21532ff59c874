Closure layout and whole sign-off
=================================

This run took commit ``98a70ce`` through ``make gds`` and one whole
``signoff run -j 12 --record signoff/iqc.toml``, and then ``make own-checks`` on
the same layout. It holds every change since the second review: the fixed
outline, the channel between the banks, global route without slack weights and
a whole route after the repairs, the new branch matching and memory clock
feeds, the scan chain heads, the routed ECO stage, 612 spare cells, and the RTL
with ``STATUS.tag_valid``. Sign-off ended in SIGNOFF PASS after 13 minutes::

    PASS  slack        36 of 36 items passed, 168 s
    PASS  drc          3 of 3 items passed, 614 s
            note: 25616 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 653 s
    figures: bench_update_cycles=708 bench_interval=5 synth_cells=58322 die_area_um2=25114 core_area_um2=23755 cell_area_um2=9165.9 wire_length_um=3.917e+05 power_mw=33.539 period_ns=0.8889 setup_slack_ns=0.035573 hold_slack_ns=0.01342 ...
    SIGNOFF PASS iqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: layout.png
   :width: 600

A whole run on the layout before the last clock change (commit ``3f8d3fb``)
had also passed, with setup +35.3 ps and hold +12.7 ps. That layout ended
global route with 2 gcell edges over the reserve, and the project's clock
report read a skew of 44.5 ps at SS, from the banks' clocks (see the clock skew
record). Commit ``98a70ce`` changed only the memory clock feeds.

``make signoff`` on a fresh clone of commit ``9d7dc9e``, with an empty build
folder and an empty HOME, rebuilt synthesis, layout and GDS, ran the whole
sign-off and the project's own checks, and exited 0 after 21 minutes on 8
cores. Sign-off's ``record`` check found all 18 figures equal to those above::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iqc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The routed ECO
--------------

The stage padded one port in the shift mode and gave faster cells to the
functional mode's tightest paths::

    port hold shift before: 503 ports timed, 1 under 15.0 ps, worst rst_core_n 11.60
    port hold ECO: 8 cells new or changed, 15 nets to route again
    port hold shift after: 503 ports timed, 0 under 15.0 ps, worst {cfg_in_data[1]} 26.52
    routed setup func before: worst 21.1 ps (target 30.0)
    port hold ECO: 59 cells new or changed, 190 nets to route again
    routed setup func after: worst 30.0 ps

Detailed routing and both ECO routes ended with no violation.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - second review (``fd1731e``)
     - closure (``98a70ce``)
   * - cells after synthesis
     - 58,442
     - 58,322, and 612 spare cells in the layout
   * - die
     - 177.2 by 141.8 um, from the netlist
     - 177.174 by 141.750 um, fixed
   * - setup slack, func, SS (ps)
     - +28.6
     - +35.6
   * - hold slack, worst path, FF (ps)
     - +7.3 (shift, ``scan_in[4]``), +14.0 (func)
     - +13.4 in both modes (a register path)
   * - hold slack, worst port path, FF, both modes (ps)
     - +7.3
     - +26.6 (project's port check on the flow's extraction)
   * - gcell edges over the 25% reserve after global route
     - 142
     - 0
   * - global-route wire (um)
     - 554,521
     - 513,706
   * - clock skew over every sink, SS / FF (ps)
     - 32.7 / 23.3
     - 36.9 / 32.3
   * - spread of the branch means, SS (ps)
     - 14.0
     - 6.5
   * - clock insertion delay, SS / FF (ps)
     - 296.4 / 177.4
     - 297.7 / 188.0
   * - port registers from the mean, SS (ps)
     - -5.6
     - +4.3
   * - cell area (um²)
     - 8,967
     - 9,166
   * - utilization, start and end
     - 54.11%, 59.53%
     - 54.08%, 60.34%
   * - SLVT share of logic cells
     - 8.3%
     - 9.6%
   * - power on the workload (mW, estimate)
     - 33.5
     - 33.5
   * - static IR drop (estimate)
     - 2.54%
     - 2.53%
   * - tightest update-path stage, setup (ps)
     - +22.8
     - +29.9 (precompensator products)
   * - coverage, lines and branches
     - 99.7%, 99.8%
     - 100%, 100%
   * - mutants, all and control (default draw)
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20

The project's own checks
------------------------

All passed on this layout (``make own-checks``, exit 0):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, slow corner
     - insertion 297.7 ps, skew 36.9 ps over every sink with the memories, port registers within +4.3 ps of the mean
   * - clock tree, fast corner
     - insertion 188.0 ps, skew 32.3 ps, port registers within +5.4 ps
   * - routed check
     - SLVT 9.6% of 67,511 logic cells besides 714 spare cells, final utilization 60.34%, scan chains as reported, spares unchanged since the floorplan
   * - update-path stage table
     - every stage met, tightest the precompensator products at +29.9 ps
   * - port hold
     - 485 ports timed in the functional mode and 503 in the shift mode, none under 15 ps, worst ``cfg_in_data[1]`` at +26.6 ps
   * - scan shift simulation
     - 8 chains, 7,245 flops, 162,218 checks passed
   * - reset simulation from X
     - RTL and synthesized netlist passed
   * - power rules of the clock gates (``power-gates``)
     - 12 of 12 bench runs, gates checked
   * - equivalence of the final netlist and the RTL
     - EQUIVALENT

What stays open
---------------

The skew over every sink is 36.9 ps at SS, above the second review's 32.7 ps,
though the branches now match within 6.5 ps. Both banks and the reference
memory are clocked 27 to 29 ps after the mean, and no feed that the placement
estimates can judge does better (see the clock skew record). The limit is
80 ps, and sign-off's clock check passed with a port register spread of
16.9 ps.

The power rules name two things the RTL does beyond them: the loop gates stay
open while the tap unit works, and the filter engine writes the filtered words
of unused slots. The bench counts both and reports them (see the mutant record).

DRC ran on 54 of the die's 270 windows, the memories are black boxes in DRC and
LVS, and power, IR drop and the memory paths rest on typical-only SRAM views,
so those figures are estimates. The spares' tie cells add markers of two rules
that sign-off counts among those stock blocks break (see the spare cell record).
