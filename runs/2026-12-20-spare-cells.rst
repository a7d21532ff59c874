Spare cells: layout and checks
==============================

The layout now carries 576 spare cells for metal-only changes, in 48 clusters
on a 9 by 9 grid (Lofoten-IQC specification, Spare cells). Commit ``469c114``
was taken through ``make gds FLOW_THREADS=4`` (3 minutes), ``make own-checks``,
the placed-design checks of ``make ci-flow`` and a sign-off subset of 18 checks
(``signoff run signoff/iqc.toml --only placement,grid,structure,crossings,
constrained,electrical,slack,clocks,equiv,rtl,gatesim,parasitics,routing,antenna,
lvs,drc,power,ir -j 4``). To tell the spares' share of the change from the rest,
the same sources were also built with the spare stage switched off
(``make gds FLOW_WORK=build/nospare SYNTH_DIR=build/nospare/synth
POST_TAPCELL_TCL=``). That layout repeated the second-review layout exactly:
setup +28.6 ps, hold +7.3 ps, 142 gcell edges of overflow, 8,967.1 um² of cells
and 8.3% SLVT.

First spare flop
----------------

The first version (commit ``36bad77``) took DFFHQNx1 for the spare flop. Its
sign-off subset passed except for one gate-level run (see below), but the DRC
sample showed three rules that the block without spares has no marker in::

    LIG.LISD.S.7   120 markers, all inside the spare tie cells
    V0.S.1          30 markers, all inside the spare tie cells
    V1.S.4          15 markers, one at each spare flop in the sampled windows

Sign-off counts all three among the rules that stock blocks break, so ``drc``
passed. Tying the flop's data and clock to separate nets left the V1.S.4
markers in place. The spare flop is now the SDFHx1 of the block's own
registers, with its scan pins tied low, and V1.S.4 is gone. The two tie-cell
rules stay, at the same offsets inside every tie cell of both orientations,
because every cluster needs its tie pair.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - first spares (``36bad77``)
     - spares (``469c114``)
   * - setup slack, func, SS (ps)
     - +28.6
     - +29.1
     - +31.9
   * - hold slack, func, FF (ps)
     - +14.0
     - +13.4
     - +10.0
   * - hold slack, shift, FF (ps)
     - +7.3
     - +13.4
     - +10.0
   * - setup slack on placement, ideal clocks, SS (ps)
     - +37.1
     - +24.9
     - +38.8
   * - overflow at the end of global route (gcell edges)
     - 142
     - 3
     - 1
   * - cell area without fill and taps (um²)
     - 8,967.1
     - 9,148.1
     - 9,085.8
   * - final utilization
     - 59.53%
     - 60.30%
     - 60.03%
   * - repair buffers and inverters
     - 8,252
     - 9,480
     - 8,635
   * - shift-mode hold buffers
     - 121
     - 402
     - 205
   * - SLVT share of the logic, spares apart
     - 8.3%
     - 8.9%
     - 10.5%
   * - power on the workload (mW, estimate)
     - 33.5
     - 33.6
     - 33.7
   * - DRC markers in the sample, rules
     - 25,466 in 13
     - 26,109 in 15
     - 26,334 in 14

The spares and their ties take 67.2 um², 0.28 points of utilization. The rest
of the change is the repair of a different placement. The fixed clusters move
global placement a little, and the flow then repairs whichever paths come out
short, so overflow, hold and the repair counts move by more than the spares
could cause, in either direction. The first and second spare layouts differ
only in one cell a cluster and show the same spread. Slack and hold are read
from sign-off (``slack`` and ``clocks``), placement slack from
``make flow-timing``, overflow from the global-route log, the cell counts from
the final report of the flow, and the SLVT share and utilization from the routed
check. Power was not run on the layout without spares; its figure is the second
review's, whose layout it repeats.

Checks
------

Sign-off on commit ``469c114``::

    PASS  placement    4 of 4 items passed, 36 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 180 s
    PASS  lvs          7 of 7 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  parasitics   3 of 3 items passed, 712 s
    PASS  electrical   13 of 13 items passed, 712 s
    PASS  slack        36 of 36 items passed, 712 s
    PASS  crossings    6 of 6 items passed, 806 s
    PASS  routing      6 of 6 items passed, 946 s
    PASS  power        4 of 4 items passed, 1214 s
    PASS  constrained  19 of 19 items passed, 1237 s
    PASS  clocks       16 of 16 items passed, 1237 s
    PASS  ir           2 of 2 items passed, 1376 s
    PASS  gatesim      24 of 24 items passed, 1489 s
    PASS  drc          3 of 3 items passed, 1608 s
    PASS  rtl          7 of 7 items passed, 1612 s
    N/A   antenna      the kit has no antenna rules

None of these needed an entry for the spares in the sign-off configuration. The
early run on the placed DEF (``make signoff-early``) passed placement,
constrained, exceptions and sdc. The other sign-off checks were not run on this
layout.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check, placed and routed DEF
     - passed, with ``spare cells: 48 clusters at the 48 free points of a 9 by 9
       grid (19.21 by 15.27 um), 33 points in keep-outs`` and ``576 are 0.99% of
       the 58442 synthesized cells``
   * - placed-design check
     - clean, 135,076 supply pins
   * - routed check
     - passed, with ``all 672 of the floorplan kept, with their cell, place and
       orientation``, ``SLVT share 10.5% of 66755 logic cells ... besides 672
       spare cells`` and 7,245 of 7,245 scan flops on the chains
   * - clock tree, slow and fast corner
     - insertion 310.1 and 184.3 ps, skew 24.6 and 16.4 ps, port registers
       within +8.6 ps of the mean
   * - update-path stage table
     - every stage met; tightest the prediction products at +36.0 ps
   * - scan shift simulation
     - 8 chains, 7,245 flops, 162,130 checks passed
   * - reset simulation from X
     - RTL, synthesized netlist and final netlist with the spares passed
   * - equivalence with the RTL, placed and final database
     - EQUIVALENT both

The stage table in the run records was left at the second layout's figures.

Bad inputs
----------

Each spare check was run once on a copy of the placed or routed DEF, the chain
report or the spare settings with one fault, in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bad input
     - outcome (floorplan and routed check, exit 1 each)
   * - ``spare_x4y4_nand2_1`` removed
     - ``x4y4 has no nand2_1``; the routed check adds
       ``spare_x4y4_nand2_1 is gone``
   * - ``spare_x4y4_flop_0`` moved 5 um east
     - ``spare_x4y4_flop_0 at (92.264, 70.470) um``, and ``changed from ...``
       against the floorplan
   * - ``spare_x4y4_ao22_0`` left PLACED
     - ``spare_x4y4_ao22_0 is PLACED``
   * - ``spare_x4y4_buf_0/Y`` wired to a tie net
     - ``spare_x4y4_buf_0/Y drives spare_tie_x4y5_low``
   * - a NOR input on the low tie
     - ``spare_x4y4_nor2_0/A is on spare_tie_x4y4_low, not spare_tie_x4y4_high``
   * - settings with 8 columns
     - ``missing at ['x7y0', ...]: off the free points ['x2y0', ...]`` and 385
       cells off their point
   * - both buffers taken out of the clusters and the settings
     - ``480 are 0.82% of the 58442 synthesized cells (0.9 to 1.1%)``
   * - a spare flop at the head of chain 0 in the chain report
     - ``chain 0 position 0: spare_x4y4_flop_0 is a spare``
   * - a clearance of 1 um for the insertion script
     - ``no room for cluster x0y0 near (11.763, 9.795) um``

Open
----

The gate-level run ``+case=tap_store +seed=10`` fails from some random power-up
states on every netlist, with ``PRECOMP_TAP[1] gave status 0, data 00000000;
expected fffffffb``. Started from random states 1 to 40, it failed 2 times on
the final netlist of the second layout, once on the synthesized netlist, 4 times
on the first spare layout and 3 times on this one. Sign-off's three fixed starts
missed it on every layout but the first spare one, where ``gatesim`` failed from
start 3. The cause is in the bench, not in the netlists. A random start can
hold the tap store's enable and write enable high, and they write one word
during the first four core edges, before the synchronized reset reaches them.
That word lands in the image that the bench loaded at time zero (address 30 in
an RTL run in the simulator from random start 2). The specification takes the
store as random at power-up, so the design keeps to it. The bench needs to load
its image once the core reset has reached the tap unit.

The DRC sample covers 54 of the 270 windows, which held 15 of the 48 clusters
of the first spare layout. The two tie-cell rules were seen only there.
