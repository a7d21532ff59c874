Gated memory clocks: layout, sign-off and power
===============================================

Release 3.1 is the 1.2 RTL, which is the 1.1 RTL with a clock gate on each of
the six memories, laid out as the flow variant ``compact_lp`` in 3.0's outline,
pin plan and memory places (Lofoten-IQC specification, Gated memory clocks).
It closed at the first attempt. The last layout (commit ``9b2e406``) passed
every check of one whole sign-off run that does not run the testbench
(``signoff run -j 7 --record signoff/iqc_compact_lp.toml``, on ``2c7c151``
with the same flow). The testbench's power monitor stops every run of a
design with gated memory clocks at its second edge, so the seven checks that
run it stand open in ``signoff/pending``::

    PASS  frozen       4 of 4 items passed, 154 s
    PASS  slack        36 of 36 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  drc          3 of 3 items passed, 950 s
    OPEN  bench        0 of 12 items passed, 815 s
            fail run/case=workload,power_rules=1.1: BENCH FAIL: power rule: the probe
            iqc_tb.dut.u_dac_mem.u_ram saw no falling clock edge before edge 2 ...
    figures: synth_cells=57732 die_area_um2=21347 core_area_um2=20095 cell_area_um2=9054.2
      wire_length_um=3.6935e+05 setup_slack_ns=0.034436 hold_slack_ns=0.011699 ...
    SIGNOFF OPEN iqc_compact_lp (not signed off): 22 passed; open: bench, coverage,
      mutants, gatesim, power, ir, goals

The stand-in run (``make stand-in-compact-lp``) takes the same testbench
unchanged with the memory models of ``macros/core_probe``, whose probes report
at the testbench's core clock::

    PASS  bench        16 of 16 items passed, 215 s
    PASS  coverage     5 of 5 items passed, 348 s
    PASS  gatesim      24 of 24 items passed, 417 s
    PASS  mutants      2 of 2 items passed, 523 s
    PASS  power        4 of 4 items passed, 605 s
    PASS  ir           2 of 2 items passed, 708 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_update_cycles=708 bench_interval=5 synth_cells=57732 die_area_um2=21347
      core_area_um2=20095 cell_area_um2=9054.2 power_mw=18.73 update_margin_cycles=12
    SIGNOFF PARTIAL iqc_compact_lp_probe (not signed off): 9 passed; not run: lock, design, ...

Every own check passed on the layout (``make own-checks-compact-lp``), and the
views passed the trial top with an abstract equal to 3.0's
(``make views-compact-lp``).

.. image:: layout_compact_lp_small.png
   :width: 560
   :alt: release 3.1, routed

Power
-----

The estimate in the specification, written from the accesses of the 3.0
workload before sign-off read any power of 3.1, was 18.9 mW. The stand-in run
reads 18.73 mW. Both columns are sign-off's power check on the same workload
(3.0: run 2026-12-21-release-3.0, ``iqc_compact``; 3.1: the stand-in run).

==========================================  ========  ========
figure                                      3.0       3.1
==========================================  ========  ========
power of the workload (mW)                  33.26     18.73
internal (mW)                               24.32     9.91
switching (mW)                              3.48      3.38
leakage (mW)                                0.87      0.84
clock network (mW)                          1.94      1.98
memories, ``macro_power_mw`` (mW)           23.65     9.28
memories' Liberty power (mW)                18.18     4.68
workload energy (nJ)                        330.4     186.0
workload time (ns)                          9,932.7   9,932.7
==========================================  ========  ========

Of the 14.53 mW saved, 14.37 mW are the memories' clock pins. The kit's
memory views charge 1.345 pJ at every rising and falling edge, enabled or not,
so in 3.0 each memory drew 3.03 mW whatever it did. The clock network draws
0.04 mW more, for the six gates, and the rest of the logic 0.20 mW less. The
4.6 mW that the limits add for the memories does not move. A memory whose view
charged a disabled edge far less than an access would show far less saving.

The memory gate check (``make power-gates-1.2``) reads, in the workload run,
each memory's clock-pin edges and accesses by window. Every edge is an access,
and the 13,967 accesses are those that ``make power-totals`` counted on 3.0:

======  =======  ==========  ==========  ==========  ==========  ==========  ==========
window  from     DAC         reference   bank 0      bank 1      loopback    tap store
======  =======  ==========  ==========  ==========  ==========  ==========  ==========
0       reset    0 / 0       0 / 0       0 / 0       0 / 0       0 / 0       63 / 63
1       439      384 / 384   512 / 512   384 / 384   256 / 256   192 / 192   22 / 22
2       1,651    384 / 384   512 / 512   384 / 384   256 / 256   192 / 192   22 / 22
3       2,985    384 / 384   512 / 512   384 / 384   256 / 256   192 / 192   22 / 22
4       4,169    382 / 382   508 / 508   378 / 378   252 / 252   192 / 192   22 / 22
5       5,398    382 / 382   508 / 508   378 / 378   252 / 252   192 / 192   22 / 22
6       6,443    382 / 382   508 / 508   378 / 378   252 / 252   192 / 192   22 / 22
7       7,766    382 / 382   508 / 508   378 / 378   252 / 252   192 / 192   22 / 22
8       8,880    380 / 380   504 / 504   372 / 372   248 / 248   192 / 192   22 / 22
total            3,060       4,072       3,036       2,024       1,536       239
======  =======  ==========  ==========  ==========  ==========  ==========  ==========

Each entry is open edges / accesses, and a window runs from its aligning edge
to the edge before the next one. The same check passed on the routed netlist,
with the same counts.

The six gates are ``ICGx2_ASAP7_75t_L`` cells (1.66 um²), and five of them
take a buffer of their own from the free branch (0.45 um²). 3.0 had six
``BUFx16f`` feeds at the memories (1.93 um²), so the gates cost 0.19 um².

Layout
------

The six gates stand beside their memories' clock pins, and once the tree
stands each joins the free branch in its memory's place. The first layout fed
them, like 3.0's memory buffers, only from the levels of the branch below the
top two, and the memories' clock pins came 74 to 87 ps after the branch's
mean, since the gate adds its own delay: insertion 354.9 ps and skew 98.1 ps,
both over their limits. Fed from any level or the trunk's end, with or without
a buffer, they came within 11 ps at the placement estimate:

==========================================  ========  ============
figure (own clock check, SS, 7,132 sinks)   3.0       3.1
==========================================  ========  ============
insertion delay (ps)                        279.9     290.3
skew (ps)                                   22.5      45.4
mean latency (ps)                           246.2     252.1
memory clock pins (ps)                      241 to 260  224 to 250
worst port register from the mean (ps)      +10.6     -7.7
==========================================  ========  ============

Routed, bank 0's clock pin arrives 28 ps before the mean and sets the skew.
The gates took their feeds from the top levels of the free branch, whose long
wires the placement estimate reads late, as the clock tree hooks note.

Hold repair after the tree
--------------------------

In 3.0 the tree stage left the 20 loopback input paths at -45.7 ps of setup
with 365 ps of cells on them, which the global-route repair then won back.
Two passes stood behind it. The functional pass, on the placement estimate,
saw the port registers of the free branch 27 ps after the mean at FF (182.6
against 154.8 ps), while routed they sit at the mean (153.6 against 151.3 ps),
so it padded the capture inputs to -13.8 ps before repair plus its 15 ps
margin. The shift-mode pass then padded the same inputs again to 30 ps. With
``scan_en`` at 1 every flop is a scan flop that takes SI, and the D pin's
conditional hold arcs (``!SE``) drop out under case analysis, but the scan
cell's default arc stays, so the path is timed though it does not exist. That
pass sees no functional setup, and it was the one that left the violation.

The shift pass of ``compact_lp`` leaves out the capture, loopback and
configuration inputs (``IQC_SHIFT_HOLD_SKIP`` in ``flow/compact_lp.mk``),
whose hold the functional pass holds to 15 ps in both modes. Hold cells on the
paths from the capture and loopback inputs:

=====================  ====================  ====================  ====================
stage                  3.0                   3.1, before the fix   3.1
=====================  ====================  ====================  ====================
tree, functional pass  523 cells, 43.6 um²   362 cells, 28.4 um²   362 cells, 28.4 um²
tree, shift pass       704 cells, 60.5 um²   589 cells, 48.9 um²   362 cells, 28.4 um²
routed                 706 cells, 60.8 um²   589 cells, 47.8 um²   489 cells, 38.8 um²
=====================  ====================  ====================  ====================

The shift pass now pads 9 endpoints with 29 cells (282 before). After the
tree the loopback paths keep +5.3 ps of setup at SS with 331 ps of cells, the
input buffer and the enable logic included. The global-route stage adds hold
cells on the real routes and leaves +19.7 ps of setup to the routed ECO, and
the routed port hold check reads +18.6 ps at FF in both modes. The estimate's
late free branch at FF still costs the functional pass about 27 ps of padding a
capture input; that stands.

Global route
------------

The final global route ends with 8 gcell edges over the 25% reserve, all with
free tracks, and detailed routing is clean (3.0: 5). Six lie on M6, at the
first gcells over the west edges of bank 0 and the DAC memory, where M6 is the
one horizontal layer; one each on M3 and M4 lie at bank 0's south-west corner::

    M6              332983        114187           34.29%             1 /  0 /  6
    Total          2598207        648715           24.97%             2 /  1 /  8
    capacity:6 usage:7   (93.48, 49.02) - (94.05, 49.59) on M6, 7 nets

About 450 nets have pins on both sides of bank 0: the filter engine lies on
both sides (944 registers west, 1,364 east), and its controls and the
reference words cross over the bank, as do repair buffers on them. 34 of
bank 0's own pin nets end east of it, at the muxes between the two banks'
read data. The DAC memory faces east, and 137 of its 138 pin nets end west of
it. Flipping the memories changed the count but did not remove it:

=================================  ========  ========================================
floorplan                          overflow  other
=================================  ========  ========================================
3.0's (this layout)                8         setup +30.1 ps after the routed ECO
bank 0 pins east                   5         skew 82.1 ps, setup +30.0 ps
DAC pins west                      10        setup +31.6 ps
both                               1         skew 83.1 ps, insertion 350.5 ps, setup
                                             +13.0 ps after the routed ECO
=================================  ========  ========================================

The three flips ran on ``9b2e406`` with the memories' orientations set in a
copy of the macro placement script, taken to GDS and the own clock check
only, and none was committed.

The global route's guides show what raises the demand at the bank's edge
above that over its middle. At y = 66.7 um, three of the seven nets on the
edge gcell are bank 0's read data (``rd_out`` bits), whose M6 guides run only
from 93.48 to 95.19 um: each leaves its pin on M4, jogs onto an M5 track over
the bank's edge and runs south to the read muxes at 101 to 113 um, 25 to 29
um, south-east of the bank, where both banks' read data meet. At y = 49.0 um
one of seven is such a jog, and the gcell at x = 100 um carries six nets, all
crossing. The muxes sit between bank 0's west-facing pins and bank 1's, so
either orientation of bank 0 leaves one bank's read data a long way round.

No fix landed, and 3.1 keeps 3.0's floorplan. The bank 0 flip also pulled the
sequencer's bank-address registers east of bank 0, at the far end of the free
branch, which set the skew of 82 to 83 ps. The finding stays open.

Not run or not met
------------------

- The seven checks that run the testbench fail on 3.1 and stand in
  ``signoff/pending``. The stand-in run passes them, and its power and drop
  figures are sign-off's on the stand-in workload.
- The stand-in configuration's design check fails by construction, because
  its bench binds a module into the testbench's top. ``make
  stand-in-compact-lp`` leaves it out, and the whole stand-in run of the first
  layout showed it as the only failure besides the record.
- Register hold is +11.7 ps at FF, not held to 15 ps (3.0: +14.3 ps).
- Power and drop are estimates, as the memories' views are typical only, and
  DRC ran on a sample of windows.
