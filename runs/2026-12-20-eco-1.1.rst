Release 1.1: the metal-only change
==================================

Release 1.1 brings the loop clock gates and the filtered-reference bank enables
within the power rules (Lofoten-IQC specification, Power rules, and Release
1.1) by a metal-only change of the routed 1.0 layout. ``make eco-gds`` rebuilt
the 1.0 layout from the 1.0 sources, ran ``eco/metal_eco.tcl`` on its final
database (about a minute on 8 threads) and wrote the final database, DEF,
netlist, SPEF and GDS of the flow variant ``eco_1_1``. One whole sign-off run
with its own configuration (``signoff run -j 12 --record signoff/iqc_1_1.toml``,
commit ``37ebfb4``) passed, and so did ``make own-checks-1.1`` on the same
layout, with the gate rules on the 1.1 RTL and on the changed netlist (12 runs
each)::

    PASS  frozen       8 of 8 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  rtl          7 of 7 items passed, 795 s
    PASS  power        4 of 4 items passed, 562 s
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29 ...
    SIGNOFF PASS iqc_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check had nothing to compare, because this run wrote the first
``iqc_1_1`` rows of ``runs/signoff.csv``.

.. image:: eco_1.1.png
   :width: 720
   :alt: the 1.1 change

``runs/eco_1.1.png`` (``make eco-picture``) shows the change: new wires red,
the wires they replace grey, the nine spares blue, the memories green. The long
wire in the middle carries the used-slot term from cluster x7y3, east of bank
0, to the bank enables at cluster x4y3, west of it.

The change
----------

.. list-table::
   :header-rows: 1

   * - what
     - cells
     - cluster
   * - loop enable: the AO221 input that takes the tap unit's busy term goes to a tie-low net
     - none (a tie net's new load)
     - x1y1, 6.4 um away
   * - used-slot term ``valid[7] | ... | valid[11]``
     - NAND2 2, NOR2 1, AOI21 1
     - x7y3, 18.3 um from the pins
   * - bank 0 enable: read terms or (write and used)
     - AO21 1, NOR2 1, INV 1
     - x4y3, 14.3 um from the pins
   * - bank 1 enable: not the read term or (write and used)
     - AOI21 1, AO22 1
     - x4y3

Nine of the 612 spares are in use (NAND2 2, NOR2 2, AOI21 2, AO21 1, AO22 1,
INV 1), and 603 are left. No logic lost its last load, so nothing had to be
tied off. The routed check counts the used spares from the change's report and
fails on a spare that is wired but not listed, on a listed spare that drives
nothing, and on a tie net that reaches a pin the change does not list; each of
these was seen to fail once.

The 29 nets routed again are the change's own: the five valid nets, the
write and read terms and their new nets, the loop enable's busy net and the
tie nets of the three clusters. Against the 1.0 DEF their wiring changed on M1
to M7 and on the vias from V1 (M1 to M2) to V6 (M6 to M7). M8, M9 and their
vias are unchanged, which sign-off's frozen check confirms for M8 and M9.

Two tries failed first
----------------------

The first version fed the used-slot term into the OR3 and AO32 that combine
each bank's write and read terms. Sign-off's equivalence check failed on 16
registers::

    fail registers: 16 of 7245 registers' next states differ from the synthesised netlist:
         u_sequencer.fr0_addr[0], u_sequencer.fr0_addr[1], ... and 11 more

Synthesis shares those gates with the banks' address registers, whose load
enable is the same write-or-read term, and the 1.1 RTL leaves the addresses as
they were. The enable term is now built beside the shared gate and feeds only
the enable flop's AND gate, and equivalence and RTL checks pass.

The second version routed only the changed nets, but the detailed router's
repair pass moved one untouched neighbour (``_054239_``, a short local net
next to the bank 0 enable) to make room. The ECO script now holds every
untouched net within 10 um of a changed net's pins (19,908 nets) as a special
net while the router runs, then routes again with nothing held, which must find
no violation, and compares every other net's wire shape by shape. Run with the
margin at 0, the script stops with ``1 nets that the change does not touch were
routed again: _054239_``.

Before and after
----------------

Timing and layout figures are sign-off's, from the closure run of 1.0
(``98a70ce``) and the 1.1 run above.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup slack, func, SS / TT / FF (ps)
     - +35.6 / +202.9 / +256.1
     - +35.6 / +203.0 / +256.3
   * - hold slack, func, SS / TT / FF (ps)
     - +34.7 / +22.5 / +13.4
     - +34.7 / +22.5 / +13.4
   * - setup slack, shift, SS (ps)
     - +7,349.9
     - +7,349.9
   * - worst port hold, FF, both modes (ps)
     - +26.6
     - +26.6
   * - clock insertion SS / FF, skew SS / FF (ps)
     - 297.7 / 188.0, 36.9 / 32.3
     - 297.7 / 188.0, 36.9 / 32.3
   * - wire length (um), vias
     - 391,700, 635,196
     - 391,927, 635,310
   * - cells placed, cell area (um²)
     - 68,225, 9,165.9
     - 68,225, 9,165.9
   * - DRC markers of the stock-block rules in the sample
     - 25,616
     - 25,623
   * - synthesized cells of the RTL
     - 58,322
     - 58,517
   * - power on the workload (mW, estimate)
     - 33.54
     - 33.38
   * - clock power (mW)
     - 2.167
     - 2.110
   * - IR drop, VDD (estimate)
     - 2.53%
     - 2.53%

The update path's stage table (``runs/update_path_1.1.rst``) keeps the 1.0
stages and latency, with one row 0.2 ps apart.

The gain
--------

``make power-totals`` runs the workload with the gates probed on the 1.0 and
the 1.1 RTL. It holds 8 windows, nearly all of whose 64 slots are used, so the
bank writes fall by only 3 and 2 per unused slot:

.. list-table::
   :header-rows: 1

   * - per window of the workload
     - 1.0
     - 1.1
   * - ``u_fr_mem0`` accesses
     - 381.8
     - 379.5
   * - ``u_fr_mem1`` accesses
     - 254.5
     - 253.0
   * - other memories (DAC, reference, loopback, tap store)
     - 382.5, 509.0, 192.0, 29.9
     - the same
   * - identification and precompensator gates, open edges each
     - 377.4
     - 346.0
   * - filter and staging gates, open edges
     - 336.0, 394.5
     - the same

The loop gates lose the 251 edges that the commits of the 8 windows held them
open for, about 31 a window. Sign-off's power falls by 0.16 mW, nearly all in the clock
tree behind the loop gates (2.167 to 2.110 mW). A window with few used slots
saves more: in the bench's ``absent`` case, 40 of 64 slots are present and the
filter pass writes 117 words to bank 0 instead of 192.

The saving in the banks is not in sign-off's figure, because sign-off charges
the memories per clock edge and not per access. Each memory's Liberty view
gives its clock pin 1.345 pJ at every rising and falling edge, whatever the
chip enable, and the memories sit on the ungated branch of the tree. Six
memories at two edges per 888.9 ps cycle make 18.16 mW. An access adds only
0.013 pJ per transition of the memory's inputs. Sign-off then adds the fixed
per-memory figures of its limits (``[power.macro_mw]``, 1.0 mW for each large
memory and 0.3 mW for each small one) to the power as well as to the IR drop.
In the per-instance power of the closure run of 1.0 and the 1.1 run above, the
memories' figure moves by 0.2 uW:

.. list-table::
   :header-rows: 1

   * - memories' power (mW)
     - 1.0
     - 1.1
   * - internal, Liberty
     - 18.182
     - 18.182
   * - switching of their output nets
     - 0.099
     - 0.099
   * - leakage, Liberty
     - 0.773
     - 0.773
   * - fixed per memory, sign-off limits
     - 4.600
     - 4.600
   * - ``macro_power_mw``
     - 23.655
     - 23.655

Not checked
-----------

The change was mapped by hand from the netlist. The script checks the cell
types and connections it relies on, and equivalence proves the result, but no
tool derived the patch. The ECO stage reads no timing itself, so every timing
figure above is sign-off's. The memories' power, the IR drop and every path at
a memory stay estimates.
