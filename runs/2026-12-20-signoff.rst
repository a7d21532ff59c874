Whole sign-off run at RTL freeze
================================

This run took the RTL of the freeze (``I = 5``, 58,054 cells after synthesis)
through ``make gds`` with the flow of commit ``94dd695`` and then through one
whole ``signoff run signoff/iqc.toml -j 12 --record`` in both modes at every
corner. It ended in SIGNOFF PASS after 21 minutes. The project's own checks
(``make own-checks``) then passed on the same layout.

.. image:: layout.png
   :width: 600

What failed first
-----------------

The first whole run, on the trunk layout of commit ``fc2d0fd``, stopped four
checks at once, because the netlist that sign-off writes from the layout could
not be read::

    ERROR rtl          0 of 1 items passed, 20 s
            error run: yosys exited with 1: .../layout/final.v:270939: ERROR: Cannot add cell
            `\clk_core_trunk_1' because a signal with the same name was already created at
            .../layout/final.v:5744

The clock-tree preparation named the first trunk buffer and the net behind it
alike. The same error stopped ``structure``, ``crossings`` and ``equiv``. The
buffers are now named ``clk_core_trunk_buffer_N`` (commit ``94dd695``), and a
scan of the final netlist found no other name shared by a cell and a net. Only
the stages from the clock tree on were built again, since the synthesized
netlist and the placement were unchanged.

Sign-off report
---------------

::

    PASS  equiv        6 of 6 items passed, 204 s
    PASS  bench        16 of 16 items passed, 267 s
    PASS  coverage     5 of 5 items passed, 271 s
    PASS  crossings    6 of 6 items passed, 336 s
    PASS  electrical   13 of 13 items passed, 337 s
    PASS  slack        36 of 36 items passed, 343 s
    PASS  lvs          7 of 7 items passed, 415 s
    PASS  routing      6 of 6 items passed, 621 s
    PASS  gatesim      24 of 24 items passed, 914 s
    PASS  drc          3 of 3 items passed, 991 s
            note: the deck ran on 54 of the die's 270 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1000 s
            note: survivor 100 (control): rtl/iqc_sequencer.sv:405: 'stage[3 + cycle] && slot_used'
            stuck at 1 in 'stage[3 + cycle] && slot_used && phase == UPDATE', in the logic of
            u_sequencer.bank0_read
    PASS  ir           2 of 2 items passed, 1059 s
    PASS  rtl          7 of 7 items passed, 1244 s
            note: not a full proof: 1513 of 22557 compare points rest on 20000 random cycles
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS iqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +25.8
     - +203.2
     - +253.1
   * - hold slack, func (ps)
     - +36.8
     - +22.2
     - +13.8
   * - hold slack, shift (ps)
     - +36.8
     - +20.4
     - +8.1
   * - mean clk_core latency (ps)
     - 255.0
     - 188.7
     - 151.8

Other figures: clock skew 19.6 ps, port-register spread 11.9 ps, clock slew
23.9 ps at the typical corner, power 33.2 mW on the workload (23.6 mW of it in
the memories), static IR drop 2.50% (17.5 mV), no router violation, no DRC
violation beyond the 26,772 markers of the 12 rules that stock blocks also break,
30 of 30 mutants caught over all modules and 19 of 20 in control logic, and
99.7% of lines and 99.8% of branches covered. Power and IR drop rest on
memory power that is charged per clock edge and not per access, and every path
at a memory on its typical-only view, so those figures are estimates.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, slow corner
     - insertion 284.1 ps, skew 19.4 ps over 7,128 sinks with the memories, port registers within +11.1 ps of the mean
   * - clock tree, fast corner
     - insertion 172.3 ps, skew 16.8 ps, port registers within +10.5 ps
   * - register fanout
     - every one of 7,241 registers drives at most 24 sinks
   * - ``scan_en`` tree
     - 7,245 enable pins through 552 nets, at most 24 loads a net
   * - SLVT share
     - 6.4% of 65,994 cells
   * - utilization
     - 54.02% at the start, 59.66% at the end
   * - pins, memories, layers
     - floorplan check passed on the final DEF
   * - update-path stage table
     - every stage met; tightest the identification error at +19.7 ps
   * - scan shift simulation
     - 8 chains, 7,241 flops, 162,090 checks passed
   * - reset simulation from X
     - RTL and synthesized netlist passed
   * - equivalence of the final netlist and the RTL
     - EQUIVALENT

From a clean checkout
---------------------

``make signoff`` on a fresh clone of commit ``d55b631``, with an empty build
folder and an empty HOME, rebuilt synthesis, layout and GDS, ran the whole
sign-off and then the project's own checks, and exited 0 after 31 minutes.
Sign-off again ended in SIGNOFF PASS, and its ``record`` check found all 18
figures equal to those recorded here, so the flow repeats exactly at its
pinned thread count::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iqc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Not checked
-----------

The memories are black boxes in DRC and LVS, and the kit has no antenna rules.
DRC ran on 54 of the die's 270 windows. Two more draws of 54 windows each
(``--only drc --seed 2`` and ``--seed 3``) also passed, with 24,704 and 25,311
markers in the rules that stock blocks break too; windows may repeat between
draws, so part of the die is still unchecked. The one surviving control mutant adds
bank-0 reads whose data no output uses, so no test at the ports can catch it.
The scan simulation and the reset simulation ran without delays.
