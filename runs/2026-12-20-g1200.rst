Speed grade 1.2 GHz: trial and closure
======================================

The grade is the 1.1 RTL laid out anew as the flow variant ``g1200`` with
``clk_core`` at 833.3 ps (Lofoten-IQC specification, Speed grade 1.2 GHz). The
first trial closed. ``make g1200-gds`` took the 1.1 RTL through synthesis at
833.3 ps, the 1.0 floorplan and memory places, and the 1.0 pins, and reached
GDS in 1 min 48 s on 8 threads (commit ``34710d9``). One whole sign-off run on
it passed (``signoff run -j 8 --record signoff/iqc_g1200.toml``, commit
``86a4b7f`` with the workload fix of ``d863b8f``), and so did
``make own-checks-g1200``::

    PASS  frozen       4 of 4 items passed, 129 s
    PASS  slack        36 of 36 items passed, 160 s
    PASS  power        4 of 4 items passed, 780 s
    PASS  mutants      2 of 2 items passed, 788 s
    PASS  ir           2 of 2 items passed, 839 s
    PASS  rtl          7 of 7 items passed, 921 s
    figures: ... power_mw=35.106 period_ns=0.8333 setup_slack_ns=0.034466 hold_slack_ns=0.014257 ...
    SIGNOFF PASS iqc_g1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run before it stopped with ``power`` and ``ir`` in error, because the
configuration named the workload run without the grade's ``+period_ns``. That
run was cut short and the name corrected.

.. image:: placement_g1200.png
   :width: 560
   :alt: the grade, placed

The trial at placement and at the tree
--------------------------------------

Synthesis at 833.3 ps estimated the clock missed by 94 ps (57,985 cells),
where at 888.9 ps it had estimated 12 ps to spare. Placement with its repair brought the worst setup slack to +20.0 ps with ideal
clocks, and the tree with its repair to +6.4 ps, both on the placement
estimate at SS with scan flops, clock gates, derates and uncertainty in. The
global route then overflowed on 1 gcell edge over the reserve and on none
short of tracks. ``make g1200-path-summary`` sorted the 3,342 worst endpoints
of the tree stage by stage of the update path and by cause
(``scripts/path_summary.py``; both summaries in full in
``runs/path_summary_g1200_placed.rst`` and ``runs/path_summary_g1200_tree.rst``).
The main groups after the tree, with the mean delay of each part of their
paths:

=====================================  =====  =======  ==========  =========  ========  =========  =====
group                                  paths  < 30 ps  worst (ps)  LVT (ps)   RVT (ps)  SLVT (ps)  wire
=====================================  =====  =======  ==========  =========  ========  =========  =====
loopback port to ``lb_data_q``            20       20         6.4         60       177         34      8
accumulator                              480        4        10.0         40         1        587      4
error                                     24        3        12.1         89        17        520      3
prediction sums                           28        8        15.5        321        87        119      6
filter engine products                   562       83        16.7        187        93        317      8
prediction products                      127       32        16.8        157        68        381     11
precompensator products                  164       22        16.8        236       122        243      3
capture port to ``cap_data_q``           157        6        18.4         42       189         81     20
gradient                                  46        4        23.7        134        74        417      3
precompensator accumulator               480        0        33.1         83         6        522      6
=====================================  =====  =======  ==========  =========  ========  =========  =====

Cell delay limits every stage. Wire is under 20 ps a path, no high fan-out
stage shows, and no memory starts a path among them. The products and sums are
adder trees of full adders and majority cells, the accumulators and the
gradient carry chains of majority cells, and the repair had already put most
of those cells in SLVT. The port paths are bound by their absolute
budgets. The loopback input arrives 445 ps after the mean clock edge and leaves
388 ps to the register, and ``lb_valid`` reaches the 20 loopback registers
through an RVT enable tree of 180 ps. Nothing pointed to a path that only the
RTL could shorten, and the SLVT share stood at 13.2% of the cells against the
28% allowed. We therefore changed no synthesis setting and no floorplan, and
routed with the stock repair, leaving the routed ECO stage to win back its
30 ps margin.

Routing and sign-off
--------------------

The routed ECO stage met its margin. Its own extraction read the worst setup
path at +17.3 ps before and +30.1 ps after, and no port under 15 ps of hold.
Sign-off read +34.5 ps. The worst path runs from ``product_low`` to
``gradient[21]`` of precompensator lane 2, through a carry chain of 14
majority cells, all LVT or SLVT, and ends in RVT AO32, XOR2 and AO32 cells.
The precompensator products stage, where the 1.1 worst path ran, now keeps
+31.1 ps.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.1 (run 2026-12-20-eco-1.1)
     - grade (this run)
   * - period of ``clk_core``
     - 888.9 ps
     - 833.3 ps
   * - setup slack, SS / TT / FF
     - +35.6 / +202.4 / +256.3 ps
     - +34.5 / +162.1 / +212.6 ps
   * - hold slack, FF / SS
     - +13.4 / +34.7 ps
     - +14.3 / +34.9 ps
   * - clock latency, skew, port skew
     - 251.0, 24.2, 16.9 ps
     - 258.5, 22.7, 10.8 ps
   * - power on the workload
     - 33.38 mW
     - 35.11 mW
   * - of which memories, clock tree, leakage
     - 23.65, 2.11, 0.86 mW
     - 24.85, 2.16, 0.86 mW
   * - static IR drop, worst rail
     - 2.53% (17.7 mV)
     - 2.68% (18.7 mV)
   * - SLVT, LVT, RVT share of logic cells (routed check)
     - 9.6%, 24.8%, 65.6%
     - 8.9%, 27.0%, 64.1%
   * - synthesized cells, cell area
     - 58,517, 9,165.9 um²
     - 57,979, 9,171.6 um²
   * - wire length
     - 391,927 um
     - 393,249 um
   * - DRC markers in stock rules, violations
     - 25,623, 0
     - 26,976, 0

The workload's energy fell slightly (331.6 to 330.0 nJ for the same run), so
the power rises by about the ratio of the clocks. The memories
account for 1.20 mW of the 1.73 mW rise, since their views charge the clock pin
at every edge.

Stage table
-----------

``runs/update_path_g1200.rst`` (``make own-checks-g1200``) against
``runs/update_path_1.1.rst``, worst setup slack of each stage over both
corners. The latency stays 17 cycles.

================================  ==========  ==========
stage                             1.1 (ps)    grade (ps)
================================  ==========  ==========
prediction products                     37.7        32.5
prediction sums                         58.2        33.4
error                                   36.6        32.8
update products                         35.0        36.0
accumulator                             33.1        30.3
precompensator error                   112.3        31.2
precompensator products                 29.9        31.1
gradient                                38.6        30.8
precompensator accumulator              31.8        30.8
================================  ==========  ==========

The other seven stages keep 99 ps or more.

Own checks
----------

``make own-checks-g1200`` passed on the same layout: the clock tree report
(180.6 ps insertion and 21.7 ps skew at FF, within 350 and 80 ps), the
floorplan and routed checks (fan-out at most 24, SLVT 8.9%, utilization
60.36%, 8 chains of 7,245 flops, 714 spares kept), the stage table, port hold
(worst +22.1 ps at FF in both modes), the scan shift and reset simulations,
the gate rules on the 1.1 RTL and on the grade's netlist (12 runs each at
0.8333 ns), and the equivalence of the routed and the synthesized netlist
(EQUIVALENT). ``make views-g1200`` wrote the views, the trial top passed on
them with 0 misses, and ``compare-lef`` found the grade's abstract equal to
1.1's (4,187 lines besides comments).

Not run
-------

No second attempt was needed, so none of the three allowed was used. The
placement summary was read before routing, and this record written after
sign-off. Memory paths, power and IR rest on typical-only memory views, as in
1.0. DRC ran on sign-off's sample of windows, as before.
