Integration notes
=================

Lofoten-IQC is delivered as a hard macro, and the DSP places two copies, one per
polarization. This note gives what the top level needs to place, connect and
time it. Ports, packets and registers are in the interface specification, and
the behaviour behind them in the Lofoten-IQC specification.

Views
-----

``make views`` rebuilds the layout if needed and writes the hand-off views into
``build/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``iqc.gds``
     - layout, with the kit's cells as references and the memories as black boxes
   * - ``iqc.lef``
     - abstract: outline, pins and obstructions
   * - ``iqc_slow.lib``, ``iqc_typical.lib``, ``iqc_fast.lib``
     - timing models, each written in a session of its own corner
   * - ``iqc.v``
     - routed netlist
   * - ``iqc.spef``
     - parasitics of the routed layout
   * - ``iqc_func.sdc``, ``iqc_shift.sdc``
     - the block's constraints, one file per mode

The timing models are written from the functional SDC without the clock ports'
driving cell, which would otherwise be counted into every arc. The top's own
tree drives these pins. Paths that start or end at the memories rest on their typical-only
views and are estimates. The model writer leaves the on-chip-variation derate
out of clock-to-output arcs, so ``make views`` scales those arcs by 1.05 in the
slow model and by 0.95 in the fast one. A model carries no clock reconvergence,
so the outputs then read up to 16 ps more pessimistic at the top than in the
block's own timing, and the inputs agree within 0.2 ps. ``make views`` ends
with a trial top that reads these views, places an R0 and an MY copy, and holds
the pins, obstructions, arcs and port timing to the routed block (run
2026-12-20-trial-top), then lands a supply grid on both copies (see Placement).
The abstract of a later release is compared line by line with the one before
(``make compare-lef``), and the release states whether the two are equal.

Placement
---------

The macro is a rectangle of 177.174 by 141.750 um, 1.25 wide to 1 high, fixed
since the RTL freeze, with its pins on the edges below in R0. A mirrored copy
(MY) moves the west pins to the east edge and the clock pins to the northwest
corner. The figures in this note come from the run 2026-12-20-closure (commit
``98a70ce``) unless they name another.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - neighbour
   * - west
     - ``cap_*``, ``tap_*``
     - the transmit slice, which adjoins the block
   * - south
     - ``lb_*``, ``scan_*``, ``cfg_*``
     - loopback receiver and configuration bus
   * - north, at the east end
     - ``clk_core``, ``clk_mgmt``, ``rst_core_n``, ``rst_mgmt_n``
     - end of the transmit clock spine, beside the DAC macros

Signals use M1 to M7, and M8 and M9 hold nothing but the supply straps, which
are the pins ``VDD`` and ``VSS``. The top's signals must not cross the block on
any layer, and its grid may cross only on M8 and M9, where it lands on the
straps. The abstract says the same. One obstruction covers the whole block on
each of M1 to M7, and on M8 and M9 the obstruction is marked ``EXCEPTPGNET``,
so that it holds off signal wires and lets supply wires through. We keep the
top's signals off M8 and M9 because no view of the block holds their coupling
to its wires below.

.. list-table::
   :header-rows: 1

   * - pins
     - layer and shape
     - place in R0
   * - ``cap_*`` (161)
     - M4, 0.084 by 0.024 um
     - west edge, 15.5 to 120.8 um up
   * - ``tap_*`` (241)
     - M4, 0.084 by 0.024 um
     - west edge, 20.8 to 87.5 um up
   * - ``lb_*`` (21)
     - M5, 0.024 by 0.084 um
     - south edge, 18.2 to 38.1 um across
   * - ``scan_*`` (17)
     - M5, 0.024 by 0.084 um
     - south edge, 71.0 to 109.8 um across
   * - ``cfg_*`` (68)
     - M5, 0.024 by 0.084 um
     - south edge, 116.9 to 173.6 um across
   * - ``clk_*``, ``rst_*`` (4)
     - M5, 0.024 by 0.084 um
     - north edge, 152.5 to 152.7 um across

Pins stand on a 0.096 um pitch at the closest. In releases 1.0 to 2.0 the pin
placer chose their places within these spans, and the top must take each pin
from the LEF of the release. The west buses interleave and are not in bit
order. All 240 tap data pins lie inside the span of the capture data pins
(19.8 to 120.8 um up), and walking up each bus by bit index the place turns
back 31 times on ``cap_data`` and 124 times on ``tap_data`` (routed 1.0
layout). The transmit slice must therefore cross its own wires to meet these
pins. The compact derivative has a pin plan with one band per bus in bit order
(see Compact derivative).

The supply straps on M9 run north to south, 1.6 um wide, eight of each net on
a 21.6 um pitch. ``VDD`` straps start at x = 8.88 um and ``VSS`` straps at
x = 5.68 um (left edges, then every 21.6 um), from y = 2.15 um to the top of
the core. The M8 straps below them run east to west from x = 2.16 to
175.01 um, seven of each net, with lower edges at y = 8.88 um (``VDD``) and
5.68 um (``VSS``), then every 21.6 um. In an MY copy the order of the nets
flips, and from the copy's west edge the M9 straps of ``VDD`` start at
15.494 um and those of ``VSS`` at 18.694 um. The top's straps over an MY copy
therefore follow a pattern of their own.

The trial top lands a grid on both copies from the abstract alone, with an
OpenROAD macro grid (``define_pdn_grid -macro``) over each copy, because the
core grid stops at a block. The router's DRC check found no violation with the
grid on all 16 M9 straps of each copy, and refused a signal wire on M8 and on
M9 over each copy (run 2026-12-20-views-1.1). Release 1.0's abstract blocked
M8 and M9 for every net, and the same grid then gave a short on each of the 32
straps. That abstract differs from the present one in these two obstruction
lines only.

Clocks and ports
----------------

Port budgets count from the mean clock arrival at the block's registers, as in
the block's SDC. The top must deliver its own part of each path within the
rest of the cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - block's budget
   * - ``cap_*``
     - ``clk_core``
     - input arrives at most 360 ps after the clock edge
   * - ``lb_*``
     - ``clk_core``
     - input arrives at most 445 ps after the edge
   * - ``tap_*``
     - ``clk_core``
     - output valid at least 445 ps before the next edge
   * - ``cfg_*``
     - ``clk_mgmt``
     - 1.8 ns each way
   * - ``scan_*``
     - both
     - 2 ns each way in scan shift at 100 MHz

The mean clock arrival at the block's registers, from the clock pin, is the
insertion delay that the top balances against. Sign-off read it at each corner:

.. list-table::
   :header-rows: 1

   * - clock pin
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 251.0 ps
     - 185.7 ps
     - 149.8 ps
   * - ``clk_mgmt``
     - 145.8 ps
     - 112.9 ps
     - 94.6 ps

In the functional mode the port registers sit within 5.5 ps of that mean. Over every sink with the
memories, ``clk_core`` spreads 36.9 ps at SS, because the two banks and the
reference memory are clocked 27 to 29 ps after the mean.

Every port path of the block keeps at least 15 ps of hold slack at the fast
corner in both modes, measured from the mean clock arrival (+26.6 ps at worst,
``cfg_in_data[1]``).

The two clocks are asynchronous. The resets are sampled by synchronizers inside
the block, so they need no timing at the top beyond a bound of one period, and
each must be held low for at least 4 cycles of its own clock.

The loopback has no sequence number, so the block checks its timing instead.
The loopback receiver and the transmit slice must keep each loopback sample
within one valid capture beat of its place on the grid of four beats (interface
specification, Ports). A sample that comes later or earlier, or
not at all, ends the loopback of that window, and the window then trains on
fewer samples. ``CAPTURE.lb_timeout`` must cover the longest spacing of two
samples, which is 6 cycles with no gaps on the capture bus.

Scan
----

Every flip-flop is on one of 8 chains. Chains 0 to 6 are on ``clk_core`` and
chain 7 on ``clk_mgmt``. ``scan_en`` drives the chains and the clock gates'
test enables. The chain order is written by the flow to
``scan_chains.txt`` in the layout reports.

Spare cells
-----------

The layout holds 612 spare cells for metal-only changes, in 51 clusters on a
grid (Lofoten-IQC specification, Spare cells). They are in the netlist view
with their tie cells, outputs open, and add nothing at the block's pins. A
script finds them by name, in OpenROAD or in the router's Tcl::

   # every spare NAND2, and one cluster whole
   get_cells spare_*_nand2_*
   get_cells spare_x4y4_*

   # spare flops with their places, from the database
   foreach inst [[ord::get_db_block] getInsts] {
     if {[string match spare_*_flop_* [$inst getName]]} {
       puts "[$inst getName] [$inst getLocation]"
     }
   }

   # the tie nets, which each hold one cluster's inputs
   get_nets spare_tie_*

The spares and their tie nets are marked dont_touch, and the database refuses
to connect a pin to a dont_touch net. A change therefore clears the mark
(``setDoNotTouch 0``) on each spare and tie net that it rewires, before it
moves an input from the tie net to its new net.

Release 1.1 uses nine of the spares, in clusters x7y3 (``nand2_0``,
``nand2_1``, ``nor2_0``, ``aoi21_0``) and x4y3 (``ao21_0``, ``nor2_0``,
``inv_1``, ``aoi21_0``, ``ao22_0``), and connects one more input to the tie-low
net of cluster x1y1. The change's report, ``metal_eco.txt`` in the 1.1 results
folder, lists them, and 603 spares are left for later changes.

Release 1.1
-----------

Release 1.1 changes nothing that the top level sees at the block's boundary.
The ports, pins, outline, clock tree and port timing are those of 1.0, and so
is every cell and its place. Its abstract equals the one this checkout writes
for the 1.0 layout, which differs from the abstract delivered with 1.0 only in
the ``EXCEPTPGNET`` of the M8 and M9 obstructions (see Placement). A top that
took the 1.0 views takes the 1.1 GDS, netlist, SPEF and timing models, and the
new abstract if it still has the one delivered with 1.0.

Speed grade 1.2 GHz
-------------------

Release 2.0 is the 1.2 GHz grade, a new layout of the 1.1 RTL with
``clk_core`` at 833.3 ps, and it takes the place of a 1.1 copy at the top
level. Its views come from ``make views-g1200`` into ``build/views-g1200/``,
with the same files as above, and its trial top passed on them (run
2026-12-20-g1200).

These do not change from 1.1. The outline, the ports, the pin shapes, their
order and edges, the routing layers, the supply pins and straps on M8 and M9,
and the port budgets in absolute time. The grade's abstract equals 1.1's line
by line besides comments, so a top that holds the 1.1 abstract keeps it.

These change. The core clock is 833.3 ps, and ``iqc_func.sdc`` in the views
states it. The Liberty models, netlist, SPEF and GDS are the grade's own, since
every cell and wire is new, so the top must take all of them together. The
clock latency at the registers is a little longer, and the port slack against
the same budgets is smaller:

.. list-table::
   :header-rows: 1

   * - port timing of the views (trial top)
     - 1.1
     - 1.2 GHz grade
   * - ``clk_core`` mean register latency, SS / FF
     - 218.0 / 137.5 ps
     - 227.0 / 142.8 ps
   * - setup slack, capture / loopback input, SS
     - 68.9 / 98.4 ps
     - 62.3 / 64.3 ps
   * - setup slack, tap output, SS
     - 225.1 ps
     - 148.5 ps
   * - hold slack, worst port, FF
     - 27.8 ps
     - 23.4 ps

One copy takes 35.1 mW on the workload instead of 33.4 mW, and the static IR
drop of its own grid is 2.68% on the worse rail instead of 2.53%, which leaves
the top 0.32% of the 3%. SLVT cells are 8.9% of the logic cells and LVT cells
27.0% (1.1: 9.6% and 24.8%), and sign-off reads the same leakage, 0.86 mW.

Compact derivative
------------------

Release 3.0 is the compact derivative, a new layout of the 1.1 RTL at
1.125 GHz in 85% of the area, with its pins from a plan. Its views come from
``make views-compact`` into ``build/views-compact/``, with the same files as
above, and its trial top passed on them (run 2026-12-21-compact).

These do not change from 1.1. The ports and their directions, the pin layers
and shapes, the routing layers, the supply pins on M8 and M9 with their strap
width, pitch and first offsets, the port budgets and the behaviour, cycle for
cycle. ``compare-lef --same-pins`` holds the derivative's abstract to 1.1's in
all of these.

These change. The outline is 163.350 by 130.680 um (21,346.6 um²), so the
straps are shorter and there are six of each net on M8 instead of seven. In an
MY copy the first M9 straps from the copy's west edge are now ``VDD`` at
1.670 um and ``VSS`` at 4.870 um. Every signal pin moved, 510 of the 512, and
each bus now stands in one band in bit order. The Liberty models, netlist,
SPEF and GDS are the derivative's own.

The neighbours' table gives each band in R0. Centres lie on a 0.24 um pitch
(0.48 um for the clock pins), on M4 on the west edge and on M5 on the south
and north edges, with the shapes of 1.1. In an MY copy the west bands face
east with the same heights, and the south and north places are taken from the
copy's east edge.

.. list-table::
   :header-rows: 1

   * - bus
     - edge
     - span of centres (um)
     - order
     - first pin
   * - ``tap_data``, ``tap_strobe``
     - west
     - 14.028 to 71.628 up
     - ``tap_data[0]`` to ``[239]``, then ``tap_strobe``
     - ``tap_data[0]`` at y = 14.028
   * - ``cap_data``, ``cap_valid``
     - west
     - 76.044 to 114.444 up
     - ``cap_data[0]`` to ``[159]``, then ``cap_valid``
     - ``cap_data[0]`` at y = 76.044
   * - ``lb_data``, ``lb_valid``
     - south
     - 8.028 to 12.828 across
     - ``lb_data[0]`` to ``[19]``, then ``lb_valid``
     - ``lb_data[0]`` at x = 8.028
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_ready``
     - south
     - 32.508 to 40.428 across
     - ``cfg_in_data[0]`` to ``[31]``, then valid and ready
     - ``cfg_in_data[0]`` at x = 32.508
   * - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_out_ready``
     - south
     - 40.908 to 48.828 across
     - ``cfg_out_data[0]`` to ``[31]``, then valid and ready
     - ``cfg_out_data[0]`` at x = 40.908
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - south
     - 80.028 to 83.868 across
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``, then ``scan_en``
     - ``scan_in[0]`` at x = 80.028
   * - ``clk_core``, ``clk_mgmt``, ``rst_core_n``, ``rst_mgmt_n``
     - north
     - 150.012 to 151.452 across
     - in that order
     - ``clk_core`` at x = 150.012

The clock latency and the port timing against the same budgets stay close to
1.1's:

.. list-table::
   :header-rows: 1

   * - port timing of the views (trial top)
     - 1.1
     - compact derivative
   * - ``clk_core`` mean register latency, SS / FF
     - 218.0 / 137.5 ps
     - 216.6 / 136.1 ps
   * - setup slack, capture / loopback input, SS
     - 68.9 / 98.4 ps
     - 72.3 / 145.3 ps
   * - setup slack, tap output, SS
     - 225.1 ps
     - 232.0 ps
   * - hold slack, worst port, FF
     - 27.8 ps
     - 20.1 ps

One copy takes 33.3 mW on the workload (1.1: 33.4 mW), and the static IR drop
of its own grid is 2.57% on ``VDD`` and 2.39% on ``VSS`` (1.1: 2.53% and
2.36%), which leaves the top 0.43% of the 3%. The same power on 85% of the
area is 1.56 mW/mm² instead of 1.33, which the top's grid must carry over the
block. SLVT cells are 10.6% of the logic cells and LVT cells 24.8%.

Gated memory clocks
-------------------

Release 3.1 is a drop-in for 3.0. It is the compact derivative with a clock
gate on each of the six memories, in the same outline with the same pins, and
its abstract is equal to 3.0's (``compare-lef`` on the two LEFs). Its views
come from ``make views-compact-lp`` into ``build/views-compact-lp/``, and its
trial top passed on them with an R0 and an MY copy, 0 misses at SS, TT and
FF (run 2026-12-21-gated-memories). A top that floorplans against 3.0 takes
3.1 with no change to pins, straps or routing.

These change for the top. The power of the workload falls from 33.26 to
18.73 mW, and the static IR drop of the block's own grid from 2.57% to 0.78%
on ``VDD`` and from 2.39% to 0.71% on ``VSS``, because the memories drew most
of their current at every clock edge. The Liberty models are the new layout's,
with the port timing below. In scan shift every memory gate is open, so the
memories are clocked at every shift edge with whatever the chains hold, as in
3.0, and their contents are not kept across a scan test.

.. list-table::
   :header-rows: 1

   * - port timing of the views (trial top)
     - 3.0
     - 3.1
   * - ``clk_core`` mean register latency, SS / FF
     - 216.6 / 136.1 ps
     - 223.9 / 141.6 ps
   * - setup slack, capture / loopback input, SS
     - 72.3 / 145.3 ps
     - 103.9 / 42.0 ps
   * - setup slack, tap output, SS
     - 232.0 ps
     - 194.3 ps
   * - hold slack, worst port, FF
     - 20.1 ps
     - 19.9 ps

The saving comes from the memories' clock pins. The kit's memory views charge
1.345 pJ at every rising and falling clock edge, enabled or not, so in 3.0 the
six memories drew 18.18 mW whatever they did. Gated to their accesses, 20.8%
of the cycles, they draw 4.68 mW, and the fixed 4.6 mW that the limits add
for them stays. The tree draws 0.04 mW more, for the gates, and the rest of
the logic 0.20 mW less. A memory whose view charges a disabled edge far less
than an access would show far less saving, and the top should take the
figure as the kit's view, not as silicon.

Word check of the tap store
---------------------------

Release 3.2 is a drop-in for 3.1. It is 3.1 with RTL revision 1.3, whose tap
store carries a check nibble over the tag and the accumulator bits in every
data word, so that a single upset in a stored word, or a burst of up to 4
adjacent bits, fails the intact test instead of being loaded (specification,
Word check of the tap store). It keeps 3.1's outline
and pins, held to the routed 3.1 layout by sign-off's frozen check, and its
views come from ``make views-compact-sc`` into ``build/views-compact-sc/``,
whose abstract is compared with 3.1's. Ports, registers, packets, timing of
the strobes and the power rules are those of 3.1.

The store is not kept across a power-down, and only the block writes it, so a
3.2 part never reads a slot in the 1.2 format and the top has nothing to
convert. A restore after an upset in the newest slot now fails, as it always
did for an upset in a header or tag bit: no strobe, ``STATUS.restore_failed``
set, and a core reset is the way back to the newest slot that is still
intact. In 3.1 the same upset in an accumulator bit went unseen and the
restore strobed the damaged tap.

The workload draws 18.75 mW and the static IR drop of the block's own grid is
0.72% on ``VDD`` and 0.65% on ``VSS`` (estimates, run
2026-12-21-store-check), against 18.73 mW and 0.78% and 0.71% in 3.1.

Power
-----

The static IR drop limit of 3% per rail applies to this block's own grid, fed
at its M9 pins. The drop in the top's grid adds to it, so the top must keep its
own share within what is left of the chip's budget. Fed ideally at every M9
strap, the block drops 2.53% on ``VDD`` and 2.36% on ``VSS``, which leaves the
top 0.47% on ``VDD``. One copy takes 33.5 mW on the sustained workload in
1.0 and 33.4 mW in 1.1. These figures are estimates. Of each, 23.65 mW is the
memories', which sign-off charges per clock edge and not per access, so it
hardly changes with the workload and does not show the 1.1 bank saving.

Open items
----------

* The memories' views are typical-only, so every path at a memory, the power
  and the IR drop are estimates.
* DRC ran on a sample of 54 of the 270 windows, and the memories are black
  boxes in DRC and LVS.
* The pins can move within their spans between layouts (see Placement).
* The banks' and the reference memory's clocks arrive 27 to 29 ps after the
  mean; the block's own timing includes this, but a top that times the block
  flat sees it as skew.
* The DSP top level has not yet read these views.
* The grid trial used the router's grid generator and DRC check, which take
  OpenROAD's commands. A top built with other tools must check that they
  honour ``EXCEPTPGNET`` on M8 and M9.
