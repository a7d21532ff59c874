First placement of the full design
==================================

We took the RTL of commit ``5a7db04`` (``I = 5``) through ``make place``: synthesis
at the slow corner, the floorplan with scan flops, memories, taps and power grid, then
placement. Synthesis gave 61,057 cells (60,971 without buffers, 7,702 flops, 8.9%
SLVT) and 8,187 um² of cell area. With the 5,065 um² of the memories this sized the die
to 179.9 by 143.9 um, and the placed design holds a starting utilization of 54.08%.
After placement, repair and taps the cells fill 58.2% of the core.

.. image:: placement.png
   :width: 480

The picture is written by ``make flow-image`` from the placed DEF.

Weak adder cells
----------------

The first placement, on an earlier RTL (62,681 cells at ``I = 4``), missed the core
clock by 456 ps. The worst paths ran through the filter engine's multipliers, where
synthesis had used 5,469 ``FAx1`` cells. These drove 8 to 9 fF with slews over 300 ps
and took up to 330 ps a stage::

    1    9.0  410.6  330.6  672.1 v _094117_/SN (FAx1_ASAP7_75t_R)
    1    8.1  337.1  264.9  936.9 ^ _094118_/CON (FAx1_ASAP7_75t_R)

We barred ``FAx1`` in synthesis and in the layout's cell list. The next placement
missed by 185 ps on the precompensator's products, for 16% more cell area. The RTL
changed between the two runs, so the figure is only a guide.

Setup repair after placement
----------------------------

The stock placement stage sizes for slew and capacitance only. The remaining misses
were long operand nets that fan out to a lane's multipliers, so we added setup repair
after detailed placement, followed by a second legalization. The repair first took
25,621 of the barred ``xp`` cells, because the detailed placement step loads no cell
list of its own. The hook now sets the list before it repairs.

.. list-table::
   :header-rows: 1

   * - run
     - cells after synthesis
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - ``I = 4``, FAx1 allowed, no repair
     - 62,681
     - -456
     - -32,910
     - +45
   * - ``I = 4``, FAx1 barred, no repair
     - 73,191
     - -185
     - -27,701
     - +43
   * - ``I = 5``, before repair
     - 61,057
     - -89
     - -2,732
     - +43
   * - ``I = 5``, after repair
     - 61,057
     - +35
     - 0
     - +45

All figures are at the slow corner in the functional mode, with ideal clocks, the
derates and the clock uncertainty, on placement wire estimates. Paths that end at the
memories rest on their typical-only views and are estimates.

Worst paths before repair
-------------------------

The ten worst endpoints before repair all lie in the identification loop. The worst
one sums a lane's products into the prediction in a single stage, about 25 levels of
adder logic behind an ``SDFHx1`` that drives seven loads through one inverter. The
others form the products from the model tap registers.

======================================  ======================================  ==========
start                                   end                                     slack (ps)
======================================  ======================================  ==========
``u_ident.product[0][0]``               ``u_ident.prediction[0][22]``           -89
``u_ident.product[0][0]``               ``u_ident.prediction[1][21]``           -88
``u_ident.product[0][0]``               ``u_ident.prediction[0][21]``           -88
``u_ident.product[0][0]``               ``u_ident.prediction[1][22]``           -88
``u_ident.model_tap[208]``              ``u_ident.product[7][16]``              -87
``u_ident.model_tap[74]``               ``u_ident.product[6][19]``              -80
``u_ident.model_tap[195]``              ``u_ident.product[6][14]``              -78
``u_ident.model_tap[74]``               ``u_ident.product[6][18]``              -77
``u_ident.model_tap[74]``               ``u_ident.product[6][17]``              -71
``u_ident.g_lane[1].update[1]``         ``u_ident.product[1][17]``              -68
======================================  ======================================  ==========

After repair the tightest endpoints have 35 to 39 ps in hand. They are the
precompensator's low products (``u_precomp.g_lane[3].filtered[0][2]`` to
``product_low[0][18..20]``), the identification loop's products from
``model_tap[121]`` and ``model_tap[157]``, and two filter lanes' products.

Congestion
----------

A global route of the placed database, with no clock tree yet, uses 19.7% of the
tracks on M2 to M7 (M6 is the busiest at 27.9%). Every gcell edge fits, and the
tightest spot, at (72, 42) um beside the DAC memory's keep-out, is at 92% of what
detailed routing can fill.

What was not checked
--------------------

The clock tree, routing, the fast corner and the shift mode's slack are still to
come, and the scan chains are not stitched yet, so the 7,702 scan inputs float.
The early sign-off run on ``placed.def`` passed its lock, placement, constrained,
exceptions and sdc checks. It could not match the scan ports' false paths to any
path before the chains exist.
