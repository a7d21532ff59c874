Clock trunk, branch matching and a clean global route
=====================================================

This run carries the RTL of commit ``fc2d0fd`` (58,054 cells after synthesis, the
same netlist as at ``d1a25ca``) through the flow of the same commit to the final
DEF and GDS. It replaces the stock clock tree of the first routed layout (see
*First routed layout, stock clock tree*) with the planned one and clears global
route overflow. Every stage from synthesis on gave a byte-identical DEF when run a
second time.

.. image:: layout.png
   :width: 600

Clock tree
----------

The trunk is built by hand before the tree step. Two ``BUFx16f`` LVT buffers carry
``clk_core`` 151 um from the northeast pin to (75.8, 67.3) um, the centre of the 7,122
``clk_core`` registers, on a rule of twice the width and spacing. The four clock gates
and the root of the free branch sit at its end, so the tree step builds five branches
and ``clk_mgmt``::

    clock tree preparation: trunk of 2 buffers over 151.3 um to (75.8, 67.3) um, the centre of 7122 registers
    clock tree preparation: 4 clock gates and the free root at the trunk's end, 935 free loads

Three things moved the numbers on the way there.

* A first trunk of four ``BUFx12`` stages cost 128 ps before any branch, about 32 ps a
  stage, and the slow-corner insertion delay came to 370 ps. Two larger stages cost
  about 60 ps.
* The free branch spans the core, and the tree step drove its upper levels with
  ``BUFx4`` cells, which took up to 70 ps a level once routed and left the west-band
  port registers 44 ps late. The tree now uses ``BUFx8`` and larger only.
* Each memory clock pin loads 25 fF. On a register leaf a memory arrived up to 58 ps
  late. Each memory now has its own buffer beside its pin, fed one or two levels above
  the nearest leaf and sized to meet the free branch's mean.

The branches are matched after the tree at the slow corner. A buffer in front of a
branch root adds about 25 ps, so buffers bring each early branch within half a step of
the latest, and the root's own size (``ICGx2`` to ``ICGx8DC``, ``BUFx8`` to ``BUFx24``)
closes the rest::

    clock tree finish: u_precomp_gate.u_icg as ICGx8DC_ASAP7_75t_L, 0.9 ps from the target
    clock tree finish: branch means u_ident_gate.u_icg 293.2, u_stage_gate.u_icg 296.8, u_filter_gate.u_icg 298.5, u_precomp_gate.u_icg 298.7, clk_core_free_root 305.4 ps

Right after the tree, on placement estimates, the project's clock report read an
insertion delay of 347 ps and a skew of 34 ps at the slow corner, with the port
registers within 22 ps of the mean. On the routed layout, with the flow's extraction:

========================  ===========  ===========
``clk_core``              slow corner  fast corner
========================  ===========  ===========
insertion delay (ps)      284.1        172.3
skew, all sinks (ps)      19.4         16.8
free branch skew (ps)     15.7         12.8
gated branch skew (ps)    3.4 to 9.8   1.3 to 9.7
branch means (ps)         248.6-259.4  145.6-155.3
memories (ps)             249.2-260.1  150.1-156.3
port registers (ps)       +11.1        +10.5
========================  ===========  ===========

Sign-off reads a skew of 19.6 ps, a mean latency of 243 ps at the slow corner, a port
register spread of 11.9 ps and a clock slew of 23.9 ps at the typical corner.

Global route
------------

With the stock tree, global route ended 111 gcell edges over the 25% reserve, most
on M6 over bank 0. The memories block M1 to M4, so M6 is the only horizontal layer
across them. The crossing nets came from three sources, and each was taken away in
turn while global route was read again.

=====================================================  ================================
change                                                 edges over the reserve at the end
=====================================================  ================================
stock tree, scan strips walked in rows                 111
trunk and matched branches                             280
scan strips walked in columns                          186
soft blockage over the pocket north of bank 1          0 to 5, from run to run
chains stitched after the main global placement        4
placement density add-on 0.25 (from 0.2)               0
=====================================================  ================================

Rows of a scan strip that straddled bank 0 crossed it in every row, so strips are now
walked in columns. Filter lanes placed in the pocket between bank 0 and the east band
talked to the rest of the filter over bank 0, so a soft blockage keeps the placer out
of the pocket. The chains were stitched on the first placement, before the pins pulled
the port registers to the west edge, which left scan wires of 55 um over the DAC
memory. They are now stitched after the main global placement.

Two ideas were tried and dropped. A reserve of 15% on M6 left 49 edges over and let
the router pack M6 over bank 0 to 111% of what detailed routing can fill. A hundred
rounds of congestion repair in place of thirty changed nothing.

The final global route::

    Total          3165956        715593           22.60%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (14.8, 90.1) (17.1, 92.3) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing on M2 to M7 finished with no violation, and the antenna check found
none (the kit has no antenna rules).

Shift-mode hold and the scan ports
----------------------------------

The shift-mode hold repair after the tree took the reset and scan input paths from
-59 ps to +15 ps, and sign-off's shift mode now reads +8.8 ps at the fast corner.
The first sign-off run of this layout failed functional setup by 1.46 ns on the scan
ports, which then had a 2 ns budget in functional mode and no false path. The scan
flops check SI whatever ``scan_en`` holds, so those paths are timed. The functional
SDC now makes them false (commit ``fc2d0fd``), and the layout did not change.

Sign-off
--------

The sign-off run on the final DEF (``build/signoff_pd/final``) passed all ten checks
that it ran::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    figures: ... cell_area_um2=8996.5 wire_length_um=4.0972e+05 period_ns=0.8889 setup_slack_ns=0.025845 hold_slack_ns=0.008802

==========  ==========  =========  ================  ===============
corner      setup (ps)  hold (ps)  shift setup (ps)  shift hold (ps)
==========  ==========  =========  ================  ===============
slow        +25.8       +36.8      +7,344            +36.8
typical     +204.7      +22.2      +7,525            +21.9
fast        +253.8      +13.8      +7,624            +8.8
==========  ==========  =========  ================  ===============

No endpoint misses, so the total negative slack is zero in every mode and corner.

Results
-------

=============================  ============  ============
figure                         stock tree    this run
=============================  ============  ============
setup WNS, sign-off (ps)       +41.7         +25.8
hold WNS, sign-off (ps)        -42.5         +8.8
insertion delay, slow (ps)     337.1         284.1
skew, slow (ps)                65.4          19.4
port registers, slow (ps)      +15.7         +11.1
edges over the reserve         111           0
router violations              0             0
cell area (um²)                9,103         8,997
utilization, final             60.1%         59.7%
SLVT share of logic cells      11.1%         6.4%
=============================  ============  ============

The starting utilization is 54.02%. ``make routed-check`` also holds the routed DEF to
the register fanout limit (the worst register drives 20 sinks), walks the ``scan_en``
tree (552 nets, 20 levels, at most 24 loads a net) and traces all eight chains in the
reported order. ``make stage-table`` writes the update path's slack by stage
(*Update path by stage*), where the tightest stages are the precompensator's
products at +20.6 ps and the identification error at +19.7 ps.

What was not checked
--------------------

A second sign-off run (``build/signoff_pd/final_decks``) passed DRC and LVS of the
merged GDS. The DRC deck ran on 54 of the die's 270 windows, and the memories are black
boxes taken as their LEF pins. The GDS keeps the platform's pin datatypes, which LVS
read without a copy to another datatype::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: 26772 markers lie in 12 rules that stock blocks break too, and are not judged

Power, IR drop, equivalence, the crossing check and the bench were not run on this
layout. The kit has no metal fill rules in the flow, so the rows are filled with filler
and decap cells alone.
