Trial top on the hand-off views
===============================

We built a trial top from the hand-off views alone (the kit's technology LEF, the
block's LEF abstract and its Liberty models) with two copies of ``iqc``, one in R0
and one in MY, and timed each port group against the routed block. ``make
trial-top`` on the layout of commit ``a18145f`` ran ``scripts/port_timing.tcl`` on
the routed database at SS and FF and ``scripts/trial_top.tcl`` at SS, TT and FF.
The layout flow was not run, and the check failed on the tap outputs at SS.

Pins, obstructions and arcs
---------------------------

The abstract is 177.174 by 141.75 um with 512 signal pins, 402 on the west edge,
106 on the south edge and 4 on the north edge in its east half, all on M1 to M7.
The supply pins are M9 straps only, and an obstruction covers the whole block on
each of M1 to M7. Both copies had 512 of 512 pins on their edges, with the MY
copy's west pins on its east edge and its clock pins in the northwest.

Each model at the three corners has 705 arcs from a clock (setup and hold at
every timed input, clock-to-output at every output), and both clock pins are
clocks. 32 needed arcs are exempt in the script with their reason: setup and
hold of ``cfg_in_data[29:24]``, which no register reads, of ``scan_en`` and the
scan inputs, which the functional models leave out, and hold of the two resets.
No shift-mode model is delivered, so the scan ports have no setup or hold arc.

Port timing
-----------

The budgets count from one reference register near the mean clock arrival. The
top's clocks are propagated and reach each copy's clock pin at 0 ps, so each
input delay is the budget plus that register's latency in the routed block
(late for max, early for min), and each output delay is the budget less it. The
block side reads the SDC the models were written from, without the clock ports'
driving cell, and picks the reference registers before the parasitics are read,
as the SDC does. Both copies gave the same figures.

.. list-table::
   :header-rows: 1

   * - group
     - check
     - top (ps)
     - block (ps)
     - difference (ps)
   * - ``cap_*`` in
     - setup, SS
     - 68.86
     - 68.88
     - -0.02
   * - ``lb_*`` in
     - setup, SS
     - 98.46
     - 98.44
     - 0.01
   * - ``tap_*`` out
     - setup, SS
     - 235.81
     - 225.08
     - 10.73
   * - ``cfg_*`` in
     - setup, SS
     - 1533.87
     - 1533.90
     - -0.03
   * - ``cfg_*`` out
     - setup, SS
     - 1817.10
     - 1812.94
     - 4.16
   * - ``cap_*`` in
     - hold, FF
     - 38.47
     - 38.31
     - 0.17
   * - ``lb_*`` in
     - hold, FF
     - 39.30
     - 39.18
     - 0.12
   * - ``tap_*`` out
     - hold, FF
     - 39.41
     - 35.36
     - 4.04
   * - ``cfg_*`` in
     - hold, FF
     - 28.00
     - 27.84
     - 0.16
   * - ``cfg_*`` out
     - hold, FF
     - 61.25
     - 61.26
     - -0.01

The tolerance is 5 ps, well under the 25 ps of a clock driver left in a model
and under the 8 ps hold uncertainty. The inputs agree within 0.2 ps. The outputs
are optimistic at the top, and the tap outputs at SS fail the check::

   MISS trial top: u_r0 tap output differs from the block by 10.73 ps, over 5.0 ps
   MISS trial top: u_my tap output differs from the block by 10.73 ps, over 5.0 ps
   trial top: slow largest difference 10.73 ps, tolerance 5.0 ps

On the worst tap path (``tap_data[92]``) the model's clock-to-output arc is
386.06 ps, where the routed block arrives at 405.10 ps with its 5% late cell and
net derate. The arc matches the underated delay, so the model seems to leave the
derate out of the launch side, about 19 ps at SS. The block also credits 8.31 ps
of clock reconvergence pessimism between the launching and the reference
register, which the model can't carry, and the two together give the 10.73 ps.
Writing the model again with explicit ``-clock`` derates gave a byte-identical
file, so the writer leaves derates out of clock-to-output arcs whatever the SDC
says, while its setup and hold checks carry them (the inputs agree within
0.2 ps).

Fix
---

``make views`` now scales the clock-to-output tables of the slow model by the
late derate (1.05) and those of the fast model by the early one (0.95), with
``scripts/derate_model.py``, which refuses a file already scaled or a factor
outside 0.8 to 1.2. The typical model is left as written. The outputs then read
pessimistic at the top by the clock reconvergence that the block credits and a
model cannot carry, so the check now holds optimism to 5 ps everywhere and lets
outputs read up to 20 ps pessimistic. On the same layout::

   trial top: slow setup u_r0 tap output top   216.50 ps  block   225.08 ps  difference  -8.58 ps
   trial top: slow setup u_r0 cfg output top  1796.70 ps  block  1812.94 ps  difference -16.25 ps
   trial top: slow largest difference 16.25 ps, tolerance 5.0 ps (outputs 20.0 ps pessimistic)
   trial top: fast hold u_r0 tap output top    29.38 ps  block    35.36 ps  difference  -5.99 ps
   trial top: fast hold u_r0 cfg output top    53.00 ps  block    61.26 ps  difference  -8.26 ps
   trial top: fast largest difference 8.26 ps, tolerance 5.0 ps (outputs 20.0 ps pessimistic)

The inputs did not move. The unscaled slow model, put back in a copy of the
views, still fails the new check on the tap outputs (+10.73 ps).

A bad view
----------

Models written from the functional SDC with the clock ports' driving cell, and
from one with a 25 ps source latency on ``clk_core``, came out identical to the
delivered slow model, so the model writer of this version ignores both and the
check could not be shown catching them. The typical model renamed as the slow
one was caught on every group::

   MISS trial top: u_r0 cap input differs from the block by 75.13 ps, over 5.0 ps
   MISS trial top: u_r0 tap output differs from the block by 117.28 ps, over 5.0 ps
   trial top: slow largest difference 144.26 ps, tolerance 5.0 ps
   trial top: slow 10 misses

Not checked
-----------

The top has no routing, so the obstructions were checked in the abstract and not
by a router, and the top's wires add nothing to the port paths. The GDS, netlist
and SPEF views were not read. Scan ports were not timed, and the reset ports were
checked for a setup arc only.
