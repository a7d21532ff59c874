Second review: layout and sign-off
==================================

The second review of the plan changed two parts of the RTL. The capture unit now
checks every loopback arrival against the four-beat grid, so a lost or early
sample ends the loopback instead of shifting the later slots (commit
``80fa2a1``), and a restore now drops an armed or capturing window, or only the
commit of a window in its passes (commit ``e6b1fa3``). Synthesis grew from 58,054
to 58,442 cells. Both changes were taken through ``make gds`` and one whole
``signoff run signoff/iqc.toml -j 12 --record`` each time, and then through
``make own-checks``.

.. image:: layout.png
   :width: 600

First layout
------------

The layout of commit ``509f387`` passed sign-off, but its hold slack in the
shift mode at the fast corner was down to +0.9 ps, from +8.1 ps at the RTL
freeze::

    hold/shift/FF 0.000884 ns (at least 0), scan_in[2] to u_filter.ref_word[0][17]$_DFFE_PP_/SI

The path is a scan input to the first flop of chain 2, which the stitch put in
the filter engine. That flop hangs on the filter's gated branch, which arrives
29 ps after the port register that the input delay refers to, so the input
needs that much padding plus the hold time and uncertainty. The shift-mode pass
of the clock-tree stage had padded it to 15 ps on placement estimates, and the
routed wires took 14 ps of that back.

The pass now pads the port paths alone to 30 ps (commit ``fd1731e``). A first try
that raised the margin for every path inserted 4,480 hold buffers on
register-to-register scan paths that the functional pass had already padded to
15 ps, and it was stopped before sign-off. With the register paths left out of
the pass, 121 buffers went in on paths from the input ports.

New tests on bad inputs
-----------------------

Each new bench check was run once on a design or bench made bad on purpose, in
scratch copies outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - check
     - bad input
     - outcome
   * - lost loopback sample (``absent``)
     - the capture unit of the RTL freeze
     - ``tap_strobe low at edge 11784, where the window's strobe is due``
   * - restore while armed (``restore``)
     - the sequencer of the RTL freeze
     - ``op 21 RESTORE while armed: 0 strobes; expected 1``
   * - restore in the update pass (``enables``, ``triggers``)
     - the sequencer of the RTL freeze
     - STATUS shows the late restore still under way where the sequencer
       should be idle or armed (``op 32 WINDOW: STATUS 00030006``)
   * - restore served within 64 edges
     - the bound set to 40 edges
     - ``strobe at edge 7625, more than 40 edges after the request at edge 7572``
   * - random and forged tap store (``restore``, ``tap_store``)
     - the intact test cut to the header, or to a 4-bit complement
     - a strobe on a restore that must fail, and ``PRECOMP_TAP[0]`` not the
       identity
   * - reads cut by a shortest core reset (``core_reset``)
     - a reset on the core side's response data
     - ``ID read cut by a short core reset 1.69 ns after it answered OK with 00000000``
   * - ``cfg_in_ready`` low after a core reset (``core_reset``)
     - the core side's ready level kept through the reset
     - ``cfg_in_ready stayed high through the core reset``

Removing the core side's 32-cycle hold-off was not caught, because the ready
level still falls for five core cycles without it, and a management edge always
samples that in a simulation without delays. The plain restore with the
precompensator loop disabled passed on the RTL of the freeze, as it should.

Sign-off report
---------------

Second layout, commit ``fd1731e``::

    PASS  bench        16 of 16 items passed, 671 s
    PASS  coverage     5 of 5 items passed, 839 s
    PASS  gatesim      24 of 24 items passed, 906 s
    PASS  drc          3 of 3 items passed, 966 s
            note: the deck ran on 54 of the die's 270 windows; --seed draws others
            note: 25466 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1011 s
            note: survivor 101 (control): rtl/iqc_sequencer.sv:427: 'stage[3 + cycle] && slot_used'
            stuck at 1 in 'stage[3 + cycle] && slot_used && phase == UPDATE', in the logic of
            u_sequencer.bank0_read
    PASS  rtl          7 of 7 items passed, 1188 s
            note: not a full proof: 1514 of 22569 compare points rest on 20000 random cycles
    SIGNOFF PASS iqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - RTL freeze
     - first layout
     - second layout
   * - cells after synthesis
     - 58,054
     - 58,442
     - 58,442
   * - setup slack, func, SS (ps)
     - +25.8
     - +29.9
     - +28.6
   * - hold slack, func, FF (ps)
     - +13.8
     - +14.1
     - +14.0
   * - hold slack, shift, FF (ps)
     - +8.1
     - +0.9
     - +7.3
   * - mean clk_core latency, SS / FF (ps)
     - 255.0 / 151.8
     - 264.2 / 157.1
     - 266.1 / 158.1
   * - cell area (um²)
     - 8,997
     - 8,978
     - 8,967
   * - wire length (um)
     - 409,719
     - 434,698
     - 435,460
   * - power on the workload (mW, estimate)
     - 33.2
     - 33.5
     - 33.5
   * - static IR drop (estimate)
     - 2.50%
     - 2.54%
     - 2.54%

The other figures of the second layout: clock slew 26.2 ps at the typical
corner, port-register spread 5.0 ps, no router violation, no DRC violation
beyond the markers of the rules that stock blocks also break, 30 of 30 mutants
caught over all modules and 19 of 20 in control logic, 99.7% of lines and 99.8%
of branches covered. Global route ended with 142 gcell edges over the 25%
reserve, all with free tracks, against none at the RTL freeze. The wires grew
by 6%, and detailed routing was clean.

The project's own checks
------------------------

On the second layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, slow corner
     - insertion 296.4 ps, skew 32.7 ps over every sink with the memories, port registers within -5.6 ps of the mean
   * - clock tree, fast corner
     - insertion 177.4 ps, skew 23.3 ps, port registers within -3.3 ps
   * - ``scan_en`` tree
     - 7,249 enable pins through 566 nets, at most 24 loads a net
   * - SLVT share
     - 8.3% of 66,334 cells
   * - utilization
     - 54.11% at the start, 59.53% at the end
   * - update-path stage table
     - every stage met; tightest the identification update products at +22.8 ps
   * - scan shift simulation
     - 8 chains, 7,245 flops, 162,130 checks passed
   * - reset simulation from X
     - RTL and synthesized netlist passed
   * - equivalence of the final netlist and the RTL
     - EQUIVALENT

From a clean checkout
---------------------

``make signoff`` on a fresh clone of commit ``c0dfb7c``, with an empty build
folder and an empty HOME, rebuilt synthesis, layout and GDS, ran the whole
sign-off and the project's own checks, and exited 0 after 41 minutes on 8
cores. Sign-off's ``record`` check found all 18 figures equal to those of the
second layout::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iqc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A second draw of mutants (``--only mutants --seed 2 -j 12``) passed its bars
with 28 of 30 caught over all modules and 17 of 20 in control logic. Its five
survivors hold the tap store's enable on (``rtl/iqc_sram_64x28.sv:11``), the
reference memory's enable on in reset (``rtl/iqc_sequencer.sv:450``), the DAC
memory's enable on outside the update pass (``:462``), the identification
loop's clock gate open (``rtl/iqc.sv:201``), and bring ``cfg_in_ready`` back a
management cycle later (``rtl/iqc_config_mgmt.sv:115``). The first four only
add memory reads whose data nobody takes or keep a clock gate open, which no
output shows, and the interface specification gives no figure for the last.

Not checked
-----------

The memories are black boxes in DRC and LVS, and DRC ran on 54 of the 270
windows. Skew over every sink rose from 19.4 to 32.7 ps at the slow corner,
within the 80 ps limit, and the cause was not looked into. The scan-input hold
kept only 7.3 ps of the 30 ps that the pass aimed at, so placement estimates
still read these port paths optimistically at the fast corner.
