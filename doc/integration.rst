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
views and are estimates.

Placement
---------

The macro is a rectangle of 177.2 by 141.8 um, 1.25 wide to 1 high, with its
pins on the edges below in R0. A mirrored copy (MY) moves the west pins to the
east edge and the clock pins to the northwest corner.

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

Signals use M1 to M7. The supply pins ``VDD`` and ``VSS`` are the M8 and M9
straps, and the top connects its grid to them on M9. Nothing of the top may
route over the block on M1 to M7.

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
     - output valid at most 445 ps before the next edge
   * - ``cfg_*``
     - ``clk_mgmt``
     - 1.8 ns each way
   * - ``scan_*``
     - both
     - 2 ns each way in scan shift at 100 MHz

Every port path of the block keeps at least 15 ps of hold slack at the fast
corner in both modes, measured from the mean clock arrival.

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

Power
-----

The static IR drop limit of 3% per rail applies to this block's own grid, fed
at its M9 pins. The drop in the top's grid adds to it, so the top must keep its
own share within what is left of the chip's budget.
