The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made bad on
purpose, to see that it fails. The bad inputs were copies in the build folder,
never committed. This record lists what was planted and what the check said.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - bad input
     - outcome
   * - floorplan check (``scripts/check_floorplan.py``), placed DEF
     - ``cap_data[0]`` moved to the south edge; the reference memory turned to
       S; a cell moved into a memory's keep-out; a settings file with
       ``MAX_ROUTING_LAYER = M9``
     - exit 1 each time, naming the pin's edge, the orientation (R0 or MY), the
       keep-out and the layer
   * - floorplan check, routed DEF
     - ``cap_valid`` moved to the east edge
     - exit 1
   * - cell count (``scripts/cell_counts.py``)
     - a netlist with 38.7% SLVT cells
     - exit 1 on the 28% limit
   * - placed-design check (``scripts/check_placed.tcl``)
     - the DAC memory moved onto bank 1; a DEF whose cells have no supply
       connection
     - exit 1 with two overlap misses; exit 1 with 69,178 supply misses
   * - equivalence (``make equiv``)
     - one AND2x2 of the placed netlist changed to an OR2x2; a netlist with open
       scan inputs
     - the proof ended undecided (exit 2) after 14 minutes and the target
       failed; the netlist was refused (exit 3) and the target failed
   * - scan shift simulation (``make scan-sim``)
     - the scan input of chain 3 at position 500 tied low; positions 10 and 11
       of chain 0 swapped in the chain report
     - 8,713 checks failed; 4 checks failed
   * - reset simulation (``make reset-sim``)
     - no reset pulse; a copy of the RTL without the reset of the management
       side's request register
     - both runs failed without the pulse; with the unreset register the
       netlist run failed (``cfg_in_ready`` and ``tap_strobe`` unknown) and the
       RTL run passed, because a four-state ``if`` takes X as false
   * - clock-tree report (``scripts/clock_tree_report.tcl``)
     - skew limit 10 ps and port-register limit 5 ps
     - exit 1 with two misses
   * - routed check (``scripts/check_routed.py``)
     - fanout limit 10, SLVT limit 5%, utilization limit 55%; a chain report
       with two instances swapped; fanout limit 20
     - exit 1 with three misses; exit 1 on the chain trace; exit 1 on the
       ``scan_en`` tree
   * - update-path stage table (``scripts/update_path_stages.tcl``)
     - a slack margin of 100 ps
     - exit 1
   * - model self-test (``tests/model``)
     - rounding half up; ties toward zero; one tap word of ``workload.hex``
       changed
     - 3 tests failed; the rounding tests and the replay of most vector files
       failed; the replay caught the changed word

The testbench's own checks were seen to fail on bad vector files (wrong
interval, wrong magic, changed taps and readback values, a missing end, a
present slot after an absent one) and on faults planted in a port wrapper
around the design (a strobe one cycle late, a late loopback sample, a flipped
tap bit, ``tap_data`` changing without a strobe, an extra strobe,
``cfg_in_ready`` high in reset, a response word changing before it is taken, a
lost restore strobe, wrong restored taps), and on a wrong expectation for the
dropped-trigger count and for requests cut by a core reset.

The reset simulation's RTL run cannot show a missing reset, as noted above, so
the netlist run is the one that counts for it.
